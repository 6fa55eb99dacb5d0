# Instances of one checkpoint by kind, with their cell area. A cell that the synthesized netlist names
# is synthesized logic, whatever master it has since been given. The rest are told apart by master, by
# the clock nets that they drive and by the name prefix that each tool gives its own cells.
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED NAMES
set synthesized [dict create]
set netlist [open $::env(CENSUS_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+(\S+)\s+\($} $line -> name]} {
    # Escaped names lose their backslash, and the database escapes their brackets
    if {[string index $name 0] eq "\\"} {
      set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synthesized $name 1
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  error "no cell found in $::env(CENSUS_SYNTH)"
}

# Repair and placement buffers by the prefix of their tool
set buffer_prefixes {place fanout load_slew wire input output rebuffer split max_cap max_length clone gate_clone}

proc kind_of {inst} {
  global synthesized buffer_prefixes
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match FILLER* $cell]} {
    return filler
  }
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[string match clkload* $name]} {
    return clock_dummy_load
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    return clock_buffer
  }
  if {[dict exists $synthesized $name]} {
    return synthesized
  }
  foreach prefix $buffer_prefixes {
    if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
      return repair_$prefix
    }
  }
  return other
}

set counts [dict create]
set areas [dict create]
set others {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set master [$inst getMaster]
  dict incr counts $kind
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  if {$kind eq "other" && [llength $others] < 20} {
    lappend others "[$inst getName] ([$master getName])"
  }
}

# REPORT
# Placed instances count everything but fillers; cell area leaves out macros, taps and fillers
set order {synthesized tie tap clock_gate clock_buffer clock_dummy_load hold}
foreach prefix $buffer_prefixes {
  lappend order repair_$prefix
}
lappend order other macro filler
set report [open $::env(CENSUS_REPORT) w]
puts $report "checkpoint [file tail $::env(CENSUS_DB)]"
puts $report [format "%-20s %9s %11s" kind instances area_um2]
set placed 0
set cell_area 0.0
foreach kind $order {
  if {![dict exists $counts $kind]} continue
  puts $report [format "%-20s %9d %11.2f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ne "filler"} {
    incr placed [dict get $counts $kind]
  }
  if {$kind ni {filler macro tap}} {
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts $report [format "%-20s %9d %11.2f" placed_without_fillers $placed $cell_area]
foreach item $others {
  puts $report "other: $item"
}
close $report
puts [exec cat $::env(CENSUS_REPORT)]
