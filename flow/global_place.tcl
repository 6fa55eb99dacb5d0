source flow/common.tcl
source flow/checks.tcl
load_checkpoint $build/2_4_pdn.odb

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# Buffers added by timing-driven placement join the supplies
global_connect
estimate_parasitics -placement
report_stage 3_1_global_place

# CHECKS
check_constraints
check_macros
check_supplies 0

write_def $build/3_1_global_place.def
save_checkpoint 3_1_global_place
