source flow/common.tcl
source flow/checks.tcl
source flow/timing.tcl
load_checkpoint $build/4_1_cts.odb
set_propagated_clock [all_clocks]
constrain_built_tree

# ELECTRICAL REPAIR
set_max_fanout $max_fanout [current_design]
repair_design

# SETUP REPAIR
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $repair_tns_percent

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at ss and ff together
repair_hold $hold_margin

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_stage 4_2_cts_repair
report_hold 4_2_cts_repair
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/4_2_cts_repair.paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/4_2_cts_repair.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_cts_repair.electrical.txt
report_clock_skew > $reports/4_2_cts_repair.skew.txt
check_supplies
check_vt_share

write_def $build/4_2_cts_repair.def
save_checkpoint 4_2_cts_repair
