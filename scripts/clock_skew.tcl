if {![info exists ::env(CLOCK_SKEW_DB)]} {
  error "set CLOCK_SKEW_DB to the database to measure"
}
set database $::env(CLOCK_SKEW_DB)
if {![file exists $database]} {
  error "$database does not exist"
}
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) [file dirname $database]
}
source flow/common.tcl
# The 900 MHz grade is measured on the same database at its own period
if {[info exists ::env(CLOCK_SKEW_PERIOD)]} {
  set core_period $::env(CLOCK_SKEW_PERIOD)
}
source flow/checks.tcl
source flow/timing.tcl
set limit_share 0.05
set report_name $reports/clock_skew.[file rootname [file tail $database]].${core_period}ps.txt

# ONE CORNER PER SESSION
# With several corners loaded, a pin's arrival property is the worst over all of them, so each corner
# is measured in a session of its own and this session only gathers the results.
if {![info exists ::env(CLOCK_SKEW_CORNER)]} {
  set failed 0
  set lines {}
  foreach corner $corners {
    set status [catch {exec env CLOCK_SKEW_CORNER=$corner openroad -no_init -no_splash -threads $threads \
      -exit [info script] 2>@1} output]
    puts $output
    if {$status} {
      set code [lindex $::errorCode 0]
      if {$code ne "CHILDSTATUS"} {
        error "the $corner session did not run: $output"
      }
      incr failed
    }
    set part $report_name.$corner
    if {![file exists $part]} {
      error "the $corner session wrote no result"
    }
    set file [open $part]
    lappend lines [string trimright [read $file]]
    close $file
    file delete $part
  }
  set file [open $report_name w]
  puts $file [join $lines \n]
  close $file
  if {$failed} {
    puts "clock skew: FAIL at $failed of [llength $corners] corners, see $report_name"
    exit 1
  }
  puts "clock skew: pass at every corner, see $report_name"
  exit 0
}
set corner $::env(CLOCK_SKEW_CORNER)

# DATABASE AND PARASITICS
read_libraries 1 $corner
read_db $database
set ::clock_tree_built 1
read_constraints
set_parasitics_model
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction alone leaves the timer without the wires' load (the clock port read 8.7 ps at ss against
# 55.2 ps with the SPEF), so the extracted parasitics are written and read back
if {$routed} {
  annotate_routed_parasitics $report_name.$corner.spef
  file delete $report_name.$corner.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# REGISTERS
# Clock gates are no sinks of the tree. Each register's active edge is the edge of its clock-to-output arc.
proc active_edge {clock_pin} {
  set edges {}
  foreach edge [get_timing_edges -from $clock_pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "no single active edge at [get_full_name $clock_pin]: '$edges'"
  }
  return $edges
}

proc latency {clock_pin clock edge} {
  set source [sta::time_sta_ui [$clock time $edge]]
  set early [get_property $clock_pin arrival_min_$edge]
  set late [get_property $clock_pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  return [expr {($early + $late) / 2.0 - $source}]
}

proc is_macro {pin} {
  return [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]
}

set port_registers {}
foreach name [port_registers] {
  dict set port_registers $name 1
}

# SRAM CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

# MEASUREMENT
set result [open $report_name.$corner w]
puts $result "corner $corner, parasitics $parasitics, database $database"
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {$limit_share * $period}]

  # A built tree's root net drives its root buffer and little else
  foreach source [get_property $clock sources] {
    set root_loads [llength [get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]]
    if {$root_loads > 16} {
      error "clock $name has no tree: its port drives $root_loads pins"
    }
  }

  set sinks {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[is_macro $pin]} continue
    lappend sinks [list $pin [latency $pin $clock [active_edge $pin]]]
  }
  if {![llength $sinks]} {
    error "clock $name reaches no register"
  }
  set times [lmap sink $sinks {lindex $sink 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $result [format "%s %s: %d registers, insertion delay mean %.1f ps, from %.1f to %.1f, skew %.1f ps, limit +-%.1f ps" \
    $name $corner [llength $sinks] $mean $earliest $latest [expr {$latest - $earliest}] $limit]

  set checked {}
  foreach sink $sinks {
    lassign $sink pin time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend checked [list "port register" [get_full_name $pin] $time]
    }
  }
  foreach pin $macro_pins {
    if {[lsearch -exact [get_property $pin clocks] $clock] < 0} continue
    lappend checked [list "SRAM clock pin" [get_full_name $pin] [latency $pin $clock rise]]
  }
  set worst 0.0
  set count 0
  foreach entry $checked {
    lassign $entry kind label time
    set offset [expr {$time - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $limit} {
      puts $result [format "  %s %s at %.1f ps, %+.1f ps from the mean, beyond the limit" $kind $label $time $offset]
      incr count
    } elseif {[info exists ::env(CLOCK_SKEW_LIST)]} {
      puts $result [format "  %s %s at %.1f ps, %+.1f ps from the mean" $kind $label $time $offset]
    }
  }
  puts $result [format "  %d port registers and SRAM clock pins, worst %+.1f ps from the mean, %d beyond the limit" \
    [llength $checked] $worst $count]
  if {![llength $checked]} {
    puts $result "  no port register or SRAM clock pin found"
    incr count
  }
  incr failures $count
}
close $result
puts [exec cat $report_name.$corner]
exit [expr {$failures ? 1 : 0}]
