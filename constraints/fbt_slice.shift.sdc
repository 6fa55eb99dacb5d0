# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# Scan shift holds every scan flop on its scan input at its own SE pin, and leaves the scan_en port free.
# Held at the port, the 1 would also reach the test enable of every clock gate, through which OpenSTA
# then passes no rising edge, and the gated registers would have no clock. The SDFH cells of the ECO
# revision are caught by the same cell name.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
# Test mode hands both resets straight from their ports to the flops
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# CORE DOMAIN
# Chains 0 to 14, the test pins, the lanes, the completion lanes and the core reset are on clk
set core_inputs [get_ports {scan_en test_mode rst_n evt*_valid evt*_data[*] req_valid req_data[*] cpl*_credit}]
set core_outputs [get_ports {evt*_ready req_ready cpl*_valid cpl*_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# FABRIC DOMAIN
# Chain 15, the AHB-Lite slave and the fabric reset are on hclk
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$fabric_clock -max 3000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# RESETS
# In test mode the reset synchronizers' outputs are bypassed, so the release of their asynchronous set
# pins against the clock has no effect and those pins have no removal requirement. Every other path
# from the reset ports is timed as a tester input.
set_false_path -hold -from [get_ports {rst_n hresetn}] \
  -to [get_pins -of_objects [get_cells *reset_sync.stages*] -filter "direction == input && name == SETN"]

# CLOCK CROSSINGS
# clk and hclk come from separate tester channels and no chain crosses between them. The functional
# crossings keep the bound of functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side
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
