source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
load_checkpoint $build/5_1_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ROUTE
set drc_report $reports/5_2_detail_route.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# The kit has no antenna diode, so a violation is repaired by jumpers alone and routed again
set antenna_report $reports/5_2_detail_route.antenna.txt
if {[check_antennas -report_file $antenna_report]} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $drc_report -verbose 1
  if {[check_antennas -report_file $antenna_report]} {
    error "antenna violations remain after repair, see $antenna_report"
  }
}

# RESULT
# The database is written before the checks and the extraction, which drops the router's patches
write_def $build/5_2_detail_route.def
write_db $build/5_2_detail_route.unchecked.odb
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed route left $violations violations, see $drc_report"
}
puts "detailed route: no violations"
file rename -force $build/5_2_detail_route.unchecked.odb $build/5_2_detail_route.odb

# REPORTS
annotate_routed_parasitics $build/5_2_detail_route.spef
report_stage 5_2_detail_route
report_hold 5_2_detail_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/5_2_detail_route.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_detail_route.electrical.txt
check_placement -verbose
check_supplies
report_net_slews $reports/5_2_detail_route.net_slews.txt
