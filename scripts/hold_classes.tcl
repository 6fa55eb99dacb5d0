source flow/common.tcl
source flow/timing.tcl

# One corner per session, so that each endpoint's slack is that corner's own
set corners [list $::env(HOLD_CORNER)]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
load_checkpoint $::env(HOLD_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  read_routed_parasitics $::env(HOLD_SPEF)
} else {
  constrain_built_tree
}

# ENDPOINT CLASSES
proc endpoint_class {pin} {
  set inst [get_cells -of_objects $pin]
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeregfile* $cell]} {
    return sram
  }
  if {$name eq "SI" && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
    return scan_port
  }
  if {[string match SDFH* $cell] && $name in {SI SE}} {
    return scan_$name
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  return functional
}

# Data pins only: a clock pin's slack is that of the paths that it launches
set endpoints {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  lappend endpoints [list $pin [endpoint_class $pin]]
}
foreach port [all_outputs] {
  lappend endpoints [list $port port]
}
set counts [dict create]
set worst [dict create]
set listed {}
foreach endpoint $endpoints {
  lassign $endpoint pin class
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  if {$slack < $margin} {
    dict incr counts $class
    lappend listed [list $class [get_full_name $pin] $slack]
  }
}
set report [open $::env(HOLD_REPORT) w]
puts $report "corner [lindex $corners 0] margin_ps $margin"
foreach class [lsort [dict keys $worst]] {
  set short [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts $report [format "%-12s short %6d  worst %8.1f ps" $class $short [dict get $worst $class]]
}
foreach item [lsort -real -index 2 $listed] {
  puts $report [format "  %-12s %8.1f  %s" [lindex $item 0] [lindex $item 2] [lindex $item 1]]
}
close $report
puts [exec head -12 $::env(HOLD_REPORT)]

# HOLD CELLS BY CLASS
# Each cell that hold repair inserted is followed through buffers to the endpoints that it delays
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc sink_classes {inst} {
  set classes {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        dict set classes port 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend pending $next
        } else {
          set pin [[$load getMTerm] getName]
          if {[string match fakeregfile* $master]} {
            dict set classes sram 1
          } elseif {[string match SDFH* $master] && $pin in {SI SE}} {
            dict set classes scan_$pin 1
          } elseif {[string match ICG* $master]} {
            dict set classes clock_gate 1
          } else {
            dict set classes functional 1
          }
        }
      }
    }
  }
  return [lsort [dict keys $classes]]
}
set cell_counts [dict create]
set cell_areas [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set classes [sink_classes $inst]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  set master [$inst getMaster]
  dict incr cell_counts $class
  if {![dict exists $cell_areas $class]} {
    dict set cell_areas $class 0.0
  }
  dict set cell_areas $class [expr {[dict get $cell_areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters [$master getName]
}
set report [open $::env(HOLD_REPORT) a]
puts $report "hold cells by class"
dict for {class count} $cell_counts {
  puts $report [format "%-12s cells %6d  area %8.2f um2" $class $count [dict get $cell_areas $class]]
}
puts $report "hold cells by master"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-24s %6d" $master [dict get $masters $master]]
}
close $report
