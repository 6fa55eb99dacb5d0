source flow/common.tcl
load_checkpoint $build/2_2_scan.odb

# TAPS
# Rows cut short beside the macros get a tap at each end
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_checkpoint 2_3_tap
