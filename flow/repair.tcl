source flow/common.tcl
load_checkpoint $build/3_2_scan_stitch.odb

# TIE CELLS
# Each tie load gets its own tie cell beside it
foreach {cell port} [list TIELOx1_ASAP7_75t_[lindex $vt_flavours 0] L TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0] H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
global_connect

report_stage 3_3_repair
save_checkpoint 3_3_repair
