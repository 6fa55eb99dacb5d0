# Design aid, not a check: the worst clock pin slews of a database at one corner, and for every net that
# a clock gate or its buffer drives, its loads, reach and worst slew, with a straight-line fit of slew
# against the reach from the driver to the farthest load.
#   CLOCK_SLEW_DB      database to read
#   CLOCK_SLEW_CORNER  one corner (ss, tt or ff) per session
#   CLOCK_SLEW_SPEF    extracted parasitics; without it, placement parasitics
#   CLOCK_SLEW_REPORT  output file
source flow/common.tcl
source flow/timing.tcl
foreach name {CLOCK_SLEW_DB CLOCK_SLEW_CORNER CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corners [list $::env(CLOCK_SLEW_CORNER)]
load_checkpoint $::env(CLOCK_SLEW_DB)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SLEW_SPEF)]} {
  read_routed_parasitics $::env(CLOCK_SLEW_SPEF)
  set parasitics extracted
} else {
  constrain_built_tree
  set parasitics placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

# CLOCK PINS
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getMTerm] getName]
    if {$name ni {CLK rclk wclk}} continue
    lappend pins [list [pin_slew $iterm] [$iterm getName] [$net getName]]
  }
}
if {![llength $pins]} {
  error "no clock pins found"
}
set pins [lsort -real -decreasing -index 0 $pins]
set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report "corner $::env(CLOCK_SLEW_CORNER), $parasitics parasitics, [llength $pins] clock pins"
puts $report ""
puts $report [format "%-8s %-50s %s" slew_ps pin net]
foreach pin [lrange $pins 0 19] {
  lassign $pin slew name net
  puts $report [format "%-8.1f %-50s %s" $slew $name $net]
}

# GATED BRANCHES
set rows {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  set gate [string match ICG* [$master getName]]
  set buffer [string match clkbuf_gate_* [[$driver getInst] getName]]
  if {!$gate && !$buffer} continue
  lassign [$driver getAvgXY] found dx dy
  set loads 0
  set reach 0.0
  set worst 0.0
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr loads
    set reach [expr {max($reach, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
    set worst [expr {max($worst, [pin_slew $iterm])}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {!$loads} continue
  set span [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
  lappend rows [list $worst $reach $span $loads [$master getName] [$net getName]]
}
if {![llength $rows]} {
  error "no clock gate branches found"
}
set rows [lsort -real -decreasing -index 0 $rows]

# Least squares of slew on reach over every branch
set n [llength $rows]
set sx 0.0
set sy 0.0
set sxx 0.0
set sxy 0.0
foreach row $rows {
  lassign $row slew reach
  set sx [expr {$sx + $reach}]
  set sy [expr {$sy + $slew}]
  set sxx [expr {$sxx + $reach * $reach}]
  set sxy [expr {$sxy + $reach * $slew}]
}
set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
set intercept [expr {($sy - $slope * $sx) / $n}]
puts $report ""
puts $report [format "%d gated branches, slew = %.1f ps + %.3f ps/um x reach" $n $intercept $slope]
puts $report ""
puts $report [format "%-8s %-9s %-8s %-6s %-16s %s" slew_ps reach_um span_um loads driver net]
foreach row $rows {
  lassign $row slew reach span loads master net
  puts $report [format "%-8.1f %-9.1f %-8.1f %-6d %-16s %s" $slew $reach $span $loads [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $master] $net]
}
close $report
puts [exec head -30 $::env(CLOCK_SLEW_REPORT)]
