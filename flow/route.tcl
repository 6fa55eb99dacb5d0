# ROUTING IN PLACE
# Read back from its database or its DEF, a routed layout shows the detailed router hundreds of
# violations that its own last pass did not count, nearly all at the via pads of pin access on M2 and
# M3 (runs/route_reload.rst). Wires that a reloaded database keeps are therefore not routed around:
# every signal net loses its wires and the router routes them again along their guides, with the
# placement, the clock tree's wires and the grid kept. Nets whose pins changed take new guides from
# the caller's incremental global route first.
# Violations after each pass of the router, from its log. Every pass counts, whatever the log calls it
# ("optimization", "guides tiles", "stubborn tiles"), and each must report its violations: a log
# without passes, or with a pass whose count is missing, is an error rather than a count of zero.
proc router_pass_violations {text} {
  set starts [regexp -all -inline -line {^.*Start \d+(?:st|nd|rd|th) [a-z ]*iteration.*$} $text]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
  set violations {}
  foreach {line count} $counts {
    lappend violations $count
  }
  if {[llength $starts] == 0} {
    error "router log: no pass found"
  }
  if {[llength $starts] != [llength $violations]} {
    error "router log: [llength $starts] passes but [llength $violations] violation counts"
  }
  return $violations
}

proc route_in_place {stage} {
  global reports
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "$stage: wires of $cleared signal nets removed, clock and supply wires kept"
  set route_log $reports/$stage.route.txt
  set start [clock seconds]
  tee -file $route_log [list detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1]
  set seconds [expr {[clock seconds] - $start}]
  set file [open $route_log]
  set text [read $file]
  close $file
  set pass_violations [router_pass_violations $text]
  set passes [llength $pass_violations]
  set violations [drt::detailed_route_num_drvs]
  set summary [open $reports/$stage.route_summary.txt w]
  puts $summary "nets_rerouted $cleared"
  puts $summary "router_passes $passes"
  puts $summary "router_pass_violations [join $pass_violations ,]"
  puts $summary "router_seconds $seconds"
  puts $summary "violations $violations"
  close $summary
  if {$violations > 0} {
    error "detailed route of $stage left $violations violations, see $reports/$stage.drc.rpt"
  }

  # The kit has no antenna diode, so a violation is repaired by jumpers alone and routed again
  set antenna_report $reports/$stage.antenna.txt
  if {[check_antennas -report_file $antenna_report]} {
    repair_antennas -jumper_only -iterations 3
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    if {[drt::detailed_route_num_drvs] > 0 || [check_antennas -report_file $antenna_report]} {
      error "antenna repair of $stage left violations, see $antenna_report"
    }
  }
  puts "$stage: $cleared nets routed again in $passes passes ([join $pass_violations {, }] violations), $seconds s"
  return $cleared
}
