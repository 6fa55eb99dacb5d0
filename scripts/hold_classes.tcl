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

# A functional endpoint is told apart by the start of its worst hold path: an input port, a register
# under the same clock gate (or both on the ungated tree), or a register under another one
proc clock_branch {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return none
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "ungated [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set input [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return none
}

proc functional_class {pin} {
  global functional_class_of
  set name [get_full_name $pin]
  if {[info exists functional_class_of($name)]} {
    return $functional_class_of($name)
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set class functional_within
  if {$path ne ""} {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      set class functional_port
    } elseif {[clock_branch [get_cells -of_objects $start]] ne [clock_branch [get_cells -of_objects $pin]]} {
      set class functional_between
    }
  }
  set functional_class_of($name) $class
  return $class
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
    if {$class eq "functional"} {
      set class [functional_class $pin]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
      }
    }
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
# A hold cell is classed by the endpoint of tightest hold slack among those that it reaches, the one for
# which the repair put it there. A functional endpoint is then classed by where the cell's input comes
# from: an input port, or registers under the endpoint's own clock gate or another one. A cell whose
# endpoints fall in more than one class is also counted apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_class {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeregfile* [get_name $cell]]} {
    return sram
  }
  if {[string match SDFH* [get_name $cell]] && $name in {SI SE}} {
    return scan_$name
  }
  if {[string match ICG* [get_name $cell]]} {
    return clock_gate
  }
  return functional
}

proc cell_class {inst endpoint} {
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set starts [get_fanin -to [get_pins [$inst getName]/[[$input getMTerm] getName]] -startpoints_only]
  set class functional_within
  foreach start $starts {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      return functional_port
    }
    if {[clock_branch [get_cells -of_objects $start]] ne [clock_branch [get_cells -of_objects $endpoint]]} {
      set class functional_between
    }
  }
  return $class
}

proc served_class {inst} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set tightest ""
  set classes {}
  foreach pin [get_fanout -from [get_pins [$inst getName]/[[$output getMTerm] getName]] -endpoints_only] {
    if {[get_property $pin is_clock]} continue
    dict set classes [pin_class $pin] 1
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$tightest eq "" || $slack < $tightest_slack} {
      set tightest $pin
      set tightest_slack $slack
    }
  }
  if {$tightest eq ""} {
    return [list none [dict size $classes]]
  }
  set class [pin_class $tightest]
  if {$class eq "functional"} {
    set class [cell_class $inst $tightest]
  }
  return [list $class [dict size $classes]]
}

set cell_counts [dict create]
set cell_areas [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  lassign [served_class $inst] class spread
  if {$spread > 1} {
    dict incr cell_counts "more than one class"
  }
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
  if {$class eq "more than one class"} continue
  puts $report [format "%-18s cells %6d  area %8.2f um2" $class $count [dict get $cell_areas $class]]
}
puts $report [format "%-18s cells %6d  reach endpoints of more than one class" "" \
  [expr {[dict exists $cell_counts "more than one class"] ? [dict get $cell_counts "more than one class"] : 0}]]
puts $report "hold cells by master"
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-24s %6d" $master [dict get $masters $master]]
}
close $report
