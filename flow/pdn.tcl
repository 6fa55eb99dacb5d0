source flow/common.tcl
load_checkpoint $build/2_3_tap.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and the chip grid on M8 and M9, which carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach {lower upper} {M1 M2 M2 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
  if {[dict exists $cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# MACRO GRID
# M5 straps over each SRAM cross its M4 supply rails
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bank_macro $group_macro] \
  -orient {R0 MY} -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
lassign $macro_strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_checkpoint 2_4_pdn
