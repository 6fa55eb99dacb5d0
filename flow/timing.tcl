# Port budgets count from the mean register arrival once the tree is built. The SDC is read again
# after the parasitics, so that the reference register is picked with its wires, and the parasitics
# are estimated again after it, so that its loads are timed.
proc constrain_built_tree {{parasitics -placement}} {
  set ::clock_tree_built 1
  estimate_parasitics $parasitics
  read_constraints
  estimate_parasitics $parasitics
}

proc report_hold {stage} {
  global reports
  set report [open $reports/$stage.txt a]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts $report "hold_wns_ps_$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
  close $report
  puts [exec cat $reports/$stage.txt]
}

# Reads the router's final congestion table from its captured log. The last column of the Total row
# is the overflow summed over every layer.
proc check_routing_overflow {log_file} {
  if {![file exists $log_file]} {
    error "no global route log in $log_file"
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  set start [string last "Final congestion report" $text]
  if {$start < 0 || ![regexp -line {^Total\s.*\s(\d+)\s*$} [string range $text $start end] line overflow]} {
    error "no final congestion table in $log_file"
  }
  if {$overflow > 0} {
    error "global route left an overflow of $overflow, see $log_file"
  }
  puts "global route: no overflow"
}

# The platform has one set of extraction rules, so one SPEF serves both corners. Extraction drops the
# router's patches from the session's database, so it follows every write of the database.
proc extract_routed_parasitics {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The SPEF is read for each corner, and again after the SDC, whose loads are timed only once
# parasitics are read after them
proc read_routed_parasitics {spef} {
  set ::clock_tree_built 1
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  read_constraints
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc annotate_routed_parasitics {spef} {
  extract_routed_parasitics $spef
  read_routed_parasitics $spef
}

# Registers on port paths: a port reaches their D input, or their output reaches a port, directly or
# through buffers and inverters
proc port_registers {} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 0
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set pending {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend pending [list forward port $port]
    }
  }
  foreach port [all_outputs] {
    lappend pending [list backward port $port]
  }
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item direction kind pin
    if {$kind eq "port"} {
      set net [get_nets -quiet [get_full_name $pin]]
      if {$net eq ""} {
        error "no net carries the name of port [get_full_name $pin]"
      }
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} continue
    set side [expr {$direction eq "forward" ? "input" : "output"}]
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      set inst [$other instance]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set next [expr {$direction eq "forward" ? "output" : "input"}]
        foreach pin [get_pins -of_objects $inst -filter "direction == $next"] {
          lappend pending [list $direction pin $pin]
        }
      } elseif {[dict exists $registers [get_full_name $inst]]} {
        if {$direction eq "forward" && [get_property $other lib_pin_name] ne "D"} continue
        dict set found [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $found]
}

# The kit's delay cells are barred by the platform's *xp* pattern together with its weak cells. They
# are freed for hold repair alone, where one of them replaces a string of buffers, and barred again
# before any other repair can pick them.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Signal nets of highest load slew with the session's parasitics, worst first: net, loads, driver cell,
# worst load slew over the corners in ps, and that load pin. Comparing the global route's list with the
# extracted one shows how far the estimate falls short.
proc report_net_slews {file_name {count 40} {named {}}} {
  set rows {}
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] == 0 || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[get_property $driver is_clock]} continue
    set worst 0
    set worst_pin ""
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend rows [list [get_full_name $net] [llength $loads] [get_property [get_cells -of_objects $driver] ref_name] \
      [format %.1f $worst] $worst_pin]
  }
  if {[llength $rows] == 0} {
    error "no signal net with one driver and loads"
  }
  set file [open $file_name w]
  puts $file "# net loads driver worst_load_slew_ps load_pin"
  foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$count - 1}]] {
    puts $file [join $row " "]
  }
  if {[llength $named]} {
    puts $file "# named nets"
    foreach row $rows {
      if {[lindex $row 0] in $named} {
        puts $file [join $row " "]
      }
    }
  }
  close $file
}
