# ROUTING IN PLACE
# Read back from its database or its DEF, a routed layout shows the detailed router hundreds of
# violations that its own last pass did not count, nearly all at the via pads of pin access on M2 and
# M3 (runs/route_reload.rst). Wires that a reloaded database keeps are therefore not routed around:
# every signal net loses its wires and the router routes them again along their guides, with the
# placement, the clock tree's wires and the grid kept. Nets whose pins changed take new guides from
# the caller's incremental global route first.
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
  set passes [regexp -all {Start \d+\w* optimization iteration} $text]
  set violations [drt::detailed_route_num_drvs]
  set summary [open $reports/$stage.route_summary.txt w]
  puts $summary "nets_rerouted $cleared"
  puts $summary "router_passes $passes"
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
  puts "$stage: $cleared nets routed again in $passes passes, $seconds s, no violations"
  return $cleared
}
