source flow/common.tcl
source flow/checks.tcl

# Each mode's SDC is read as sign-off reads it, with scan_en and test_mode held. Shift mode holds the
# scan flops' SE pins, so it is checked on the database after scan replacement, the functional mode
# on the synthesized netlist.
set mode $::env(FLOW_MODE)
if {$mode eq "shift"} {
  read_libraries 0 ss
  read_db $build/2_2_scan.odb
} else {
  read_libraries 1 ss
  read_verilog $build/1_synth.v
  link_design $design
}
read_constraints constraints/$design.$mode.sdc 0
check_constraints $mode

# Every scan flop held on its scan input
if {$mode eq "shift"} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*"]
  set free 0
  foreach pin [get_pins -of_objects $scan_flops -filter "name == SE"] {
    if {[sta::pin_case_logic_value $pin] ne "1"} {
      if {[incr free] <= 10} {
        puts "SE not held at 1: [get_full_name $pin]"
      }
    }
  }
  if {![llength $scan_flops] || $free} {
    error "shift mode holds SE at 1 on [expr {[llength $scan_flops] - $free}] of [llength $scan_flops] scan flops"
  }
  puts "constraints: SE held at 1 on all [llength $scan_flops] scan flops"
}
puts "constraints: $mode SDC read with every name matched"
