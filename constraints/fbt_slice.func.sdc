# CLOCKS
# The core clock's period in ps is the speed grade's: 1000 or 1111, set by the flow or the sign-off mode
create_clock -name clk -period $::env(FBT_CORE_PERIOD) [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# The flow leaves scan_en free (flow_scan_free), so that the scan paths into SI pins are timed and
# get hold repair beside the functional paths. Sign-off holds it low, as functional operation does.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  # scan_en switches between shift and capture within one shift clock period (10 ns)
  set_max_delay 9000 -from [get_ports scan_en]
  # scan_en is static within each mode, so it has no hold requirement
  set_false_path -hold -from [get_ports scan_en]
} else {
  # Functional operation holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
}
# Functional operation holds the reset bypass off
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# EVENT LANES AND REQUESTS
set lane_inputs [get_ports {evt*_valid evt*_data[*] req_valid req_data[*]}]
set lane_outputs [get_ports {evt*_ready req_ready}]
set_input_delay {*}$core_clock -max 500 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 445 $lane_outputs
set_output_delay {*}$core_clock -min 0 $lane_outputs

# COMPLETION LANES
set completion_inputs [get_ports {cpl*_credit}]
set completion_outputs [get_ports {cpl*_valid cpl*_data[*]}]
set_input_delay {*}$core_clock -max 500 $completion_inputs
set_input_delay {*}$core_clock -min 0 $completion_inputs
set_output_delay {*}$core_clock -max 445 $completion_outputs
set_output_delay {*}$core_clock -min 0 $completion_outputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# SCAN
# Chains 0 to 14 are on clk and chain 15 on hclk
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 445 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock -max 500 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]
# rst_n and hresetn assert the reset synchronizers asynchronously, and the synchronizers release on
# their own clock. The AHB slave also reads the level of hresetn at the edges at which its
# synchronized reset is asserted. Their paths are bounded below one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Neither reset has a hold requirement. A release of hresetn that races an hclk edge makes that edge
# the slave's first release edge, at which the bus is idle, since the master is still in reset.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a two-stage synchronizer or
# on data held stable by the synchronized request and acknowledge, so it is bounded below one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side, for the request and its held address and data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Crossings are sampled by synchronizers or under a handshake, so they have no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the fabric to core direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
