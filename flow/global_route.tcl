source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
load_checkpoint $build/4_2_cts_repair.odb
set_propagated_clock [all_clocks]

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Congestion is allowed here, so that the picture and the report are written before the stage fails on it
set congestion_report $reports/5_1_global_route.congestion
pin_access
tee -file $congestion_report.txt [list global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $congestion_report.rpt -allow_congestion -verbose]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/5_1_global_route.png
check_routing_overflow $congestion_report.txt
constrain_built_tree -global_routing

# REPAIR ON ROUTED PARASITICS
report_stage 5_1_global_route.before_repair
report_hold 5_1_global_route.before_repair
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_tns_percent
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
tee -file $congestion_report.incremental.txt [list global_route -end_incremental \
  -congestion_report_file $congestion_report.incremental.rpt -allow_congestion -verbose]
check_routing_overflow $congestion_report.incremental.txt
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
report_stage 5_1_global_route
report_hold 5_1_global_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/5_1_global_route.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_1_global_route.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_route.electrical.txt
check_supplies
check_vt_share
report_net_slews $reports/5_1_global_route.net_slews.txt

write_guides $build/5_1_global_route.guide
save_checkpoint 5_1_global_route
