source flow/common.tcl
source flow/timing.tcl

# One corner per session, so that each arrival is that corner's own
set corners [list $::env(BRANCH_CORNER)]
load_checkpoint $::env(BRANCH_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(BRANCH_SPEF)]} {
  read_routed_parasitics $::env(BRANCH_SPEF)
} else {
  constrain_built_tree
}

# BRANCH OF EACH CLOCK PIN
# A sink's branch is the clock gate that it hangs below, or the clock port for the ungated tree
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName] ungated"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set net [[lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
}

proc arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {$value eq "" || $value eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set block [ord::get_db_block]
set members [dict create]
set arrivals [dict create]
set pin_branch [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set branch [branch_of $iterm]
  dict lappend members $branch [arrival $pin]
  dict set pin_branch [get_full_name $cell] $branch
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set report [open $::env(BRANCH_REPORT) w]
puts $report "corner [lindex $corners 0], earliest rising clock arrival at each sink in ps"
set ungated {}
dict for {branch values} $members {
  if {[string match "* ungated" $branch]} {
    set reference([lindex $branch 0]) [mean $values]
    puts $report [format "ungated tree of %s: %d sinks, mean %.1f, from %.1f to %.1f" [lindex $branch 0] \
      [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Each gated branch against the ungated tree of its clock
puts $report "gated branches: offset of the branch mean from the ungated mean, and the branch spread"
set rows {}
dict for {branch values} $members {
  if {[string match "* ungated" $branch]} continue
  set gate [get_cells $branch]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  lappend rows [list $branch [llength $values] [expr {[mean $values] - $reference($clock)}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set offsets [lmap row $rows {lindex $row 2}]
puts $report [format "%d gated branches, offsets from %.1f to %.1f, mean %.1f" [llength $rows] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
set groups [dict create]
foreach row $rows {
  regsub -all {\\?\[[0-9]+\\?\]} [lindex $row 0] {[N]} group
  dict lappend groups $group [lindex $row 2]
}
dict for {group values} $groups {
  puts $report [format "  %-50s %4d branches, offset from %6.1f to %6.1f, mean %6.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

# REGISTER FILE CLOCK PINS
# Each macro's clock pin against the registers that launch into its inputs
puts $report "register files: clock pin against the mean of the registers that launch into it"
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set data_inputs {}
  set clock_pins {}
  foreach pin $inputs {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_inputs $pin
    }
  }
  set launch {}
  foreach start [get_fanin -to $data_inputs -startpoints_only -only_cells] {
    if {[dict exists $pin_branch [get_full_name $start]]} {
      foreach pin [get_pins -of_objects $start -filter "is_clock == 1"] {
        lappend launch [arrival $pin]
      }
    }
  }
  foreach pin $clock_pins {
    puts $report [format "  %-45s %-5s at %6.1f, launching registers %4d, mean %6.1f, earliest %6.1f" \
      [get_full_name $macro] [get_property $pin lib_pin_name] [arrival $pin] [llength $launch] [mean $launch] \
      [tcl::mathfunc::min {*}$launch]]
  }
}
close $report
puts [exec cat $::env(BRANCH_REPORT)]
