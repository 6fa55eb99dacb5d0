foreach name {ENDPOINT_DB ENDPOINT_REPORT} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set database $::env(ENDPOINT_DB)
if {![file exists $database]} {
  error "$database does not exist"
}
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) [file dirname $database]
}
source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
if {[info exists ::env(ENDPOINT_PERIOD)]} {
  set core_period $::env(ENDPOINT_PERIOD)
}
set corner ss
if {[info exists ::env(ENDPOINT_CORNER)]} {
  set corner $::env(ENDPOINT_CORNER)
}

# DATABASE AND PARASITICS
# A routed database is timed with the SPEF given, a placed one with placement parasitics
read_libraries 1 $corner
read_db $database
set_parasitics_model
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  read_routed_parasitics $::env(ENDPOINT_SPEF)
  set parasitics "SPEF $::env(ENDPOINT_SPEF)"
} elseif {[info exists ::env(ENDPOINT_IDEAL)]} {
  read_constraints
  estimate_parasitics -placement
  set parasitics "placement, ideal clocks"
} else {
  constrain_built_tree
  set parasitics placement
}

# GROUPS
# The first pattern that an endpoint or startpoint matches names its group
proc unit_group {name} {
  foreach {pattern group} {
    u_ingress.* "ingress and bank queues"
    g_bank*u_queue.* "ingress and bank queues"
    g_bank*u_bank.* "update loop and bank"
    u_reduce.* reduction
    u_fence_table.* "fence table"
    u_barrier.* barrier
    u_completion.* completion
    u_ahb.* "registers and AHB"
    u_cdc.* "registers and AHB"
    u_regs.* "registers and AHB"
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock
}

proc path_group {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # A bound from an unclocked port has no launching clock
  set start_clock none
  set end_clock none
  if {[get_property $path startpoint_clock] ne "NULL"} {
    set start_clock [get_name [get_property $path startpoint_clock]]
  }
  if {[get_property $path endpoint_clock] ne "NULL"} {
    set end_clock [get_name [get_property $path endpoint_clock]]
  }
  if {[get_property $start is_port] && [get_full_name $start] in {rst_n hresetn}} {
    return "reset bounds"
  }
  if {$start_clock ne $end_clock} {
    return "AHB crossing bounds"
  }
  if {[get_property $start is_port]} {
    return "port in"
  }
  if {[get_property $end is_port]} {
    return "port out"
  }
  set end_cell [get_cells -of_objects $end]
  if {[string match ICG* [get_property $end_cell ref_name]]} {
    return "clock gating"
  }
  if {[is_macro_pin $start] || [is_macro_pin $end]} {
    return "SRAM"
  }
  return [unit_group [get_full_name $end_cell]]
}

# FAILING ENDPOINTS
set margin 0.0
if {[info exists ::env(ENDPOINT_MARGIN)]} {
  set margin $::env(ENDPOINT_MARGIN)
}
set count [dict create]
set worst [dict create]
set total [dict create]
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [get_property $path slack]
  set group [path_group $path]
  dict incr count $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  if {![dict exists $total $group]} {
    dict set total $group 0.0
  }
  dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
  lappend lines [list $slack $group [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(ENDPOINT_REPORT) w]
puts $report "database $database, corner $corner, period $core_period ps, parasitics $parasitics"
puts $report "setup endpoints under $margin ps, worst path to each"
puts $report [format "%-26s %9s %10s %12s" group endpoints "WNS ps" "TNS ps"]
foreach group [lsort [dict keys $count]] {
  puts $report [format "%-26s %9d %10.1f %12.1f" $group [dict get $count $group] [dict get $worst $group] \
    [dict get $total $group]]
}
puts $report [format "%-26s %9d" all [llength $lines]]
puts $report ""
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack group start end
  puts $report [format "%8.1f  %-24s %s -> %s" $slack $group $start $end]
}
close $report
puts "endpoint groups: [llength $lines] endpoints under $margin ps, see $::env(ENDPOINT_REPORT)"
