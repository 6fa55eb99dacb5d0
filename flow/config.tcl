# DESIGN
set design fbt_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8
# ps, the core clock's period that the database is built for: the 1.0 GHz grade, which also serves 900 MHz
set core_period 1000

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT
set vt_flavours {L R SL}
set bank_macro fakeregfile_64x64
set group_macro fakeregfile_128x64
set corners {ss ff}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set slvt_max_share 0.25

# SYNTHESIS
set synth_corner SS
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898

# FLOORPLAN
set core_utilization 0.47
set core_aspect 1.5 ;# width over height of the die, which is the block outline
# Fixed {width height} in um once the outline is frozen, else derived from the synthesized area
set core_size {168.21 110.70}
set core_margin 2.16
set bank_tiles 5
set macro_halo {2.16 1.08}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {evt* req* clk rst_n}
set pins_east {cpl*}
set pins_north {h*}
set pins_south {scan_* test_mode}

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
# Chains per clock port, numbered in this order
set scan_domains {clk 15 hclk 1}
set sync_first_stage {*_sync.first_stage*}
set scan_band 2.16 ;# um, width of the bands that a chain crosses in turn

# TAPS
set tap_distance 25

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.192 10.8 1.0}
# M8 and M9 carry no signals, so they take a pair every 10.8 um, centred on the core, which leaves no
# SRAM at an edge without a strap above it. Straps of 1.6 um need 1.0 um of spacing (M8.S.8, M9.S.8).
set strap_m8 {1.6 1.0 10.8 5.45}
set strap_m9 {1.6 1.0 10.8 1.8}
set macro_strap_m5 {0.12 0.072 2.4 0.6}
# Via arrays above M6 need a wider cut pitch than pdngen picks, for the cut spacing rules
set cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set supply_pin_layer M9
set min_routing_layer M2
set max_routing_layer M7
# M8 and M9 have no resistance in the platform's RC file
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
# Typical corner, at which the static drop is judged
set supply_voltage 0.7

# PLACEMENT
set place_density 0.62
set place_pad 1
set setup_margin 0
set repair_tns_percent 100
# Loads a driver of the logic may take, set in the flow's repair (the sign-off SDC sets no fanout limit).
# Extracted, select nets of 99 to 131 loads behind one BUFx10 ran 1.3 to 2.1 times the global
# route's slew estimate (up to 356 ps against 320); nets of 40 loads or fewer ran within 12% of it.
set max_fanout 40

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_routing_layers M4-M7
# um, radius around an SRAM in which a register leaf of the tree may take its clock pins
set macro_clock_radius 80
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Clock gate sizes, weakest first, each with a fit of its registers' worst clock pin slew at ss, routed and
# extracted, on the reach from the gate to its farthest register (um) and their number: slew = a + b x reach
# + c x registers (ps). Measured with every gate of the development build of d3b1244 at each size in turn
# (make clock-slews SLEW_GATE=ICGx3 and so on); the fits' error is 3 to 7 ps and their worst residual 18 to
# 22 ps, on a net routed mostly on M2 and M3. ICGx1 and ICGx2 have the same 2.27 fF clock pin as ICGx3, so
# they save no clock power and would only delay their registers further. Every ICG*DC size has a 6.17 fF
# clock pin, so only the strongest of them is offered.
set clock_gate_sizes {
  ICGx3   {-4.9 1.575 3.819}
  ICGx4   {-1.4 1.211 2.879}
  ICGx5   {1.5 1.003 2.337}
  ICGx8DC {-0.2 0.707 1.535}
}
# ps, fitted slew at ss that each gate's size must hold, the same as the check once the tree is built
# (clock_gate_slew), which takes the next size where the fit fell short. A gate whose registers even the
# strongest size cannot hold within clock_copy_margin less is halved across their longer side, as often as
# needed, and each part gets a copy of the gate, so long as a part keeps clock_cluster_loads registers.
# With no margin, six gates of 26 registers read over the check once the tree was built and took a buffer
# stage; 6 ps is two standard errors of the strongest size's fit.
set clock_gate_fit_slew 58
set clock_copy_margin 6
set clock_cluster_loads 4
# ps, worst clock pin slew at ss on placement parasitics, once the tree is built, above which a gate takes
# the next size, and the strongest drives its registers through a buffer; extracted at tt, the two worst
# gated nets of ICGx8DC read 0.93 and 0.94 times their figure here, against the limit of 60
set clock_gate_slew 58
# Leaf buffer sizes, weakest first, and the worst clock pin slew at ss on placement parasitics that a
# leaf's size must hold. Built with BUFx12 alone, the leaves under the sized gates read 18 ps at the median
# and 35 at most, on 8 fF of load at the median.
set clock_leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_slew 30
# Clock gates that may move onto one leaf of the tree
set clock_leaf_gates 2
# Shares of the period by which the register files' clock pins lead the registers' mean arrival: the
# aim, and the most, which keeps 9 ps within the port skew limit of 5%. With the view's 50 ps of hold,
# an input launched at the mean is short by about 30 ps at ff without a lead.
set macro_clock_lead 0.035
set macro_clock_lead_limit 0.042
# Sizes tried for a buffer hung on the tree once its net is chosen, and the lead in ps beyond the limit
# that a net may give where a weaker size is to take it back
set clock_trim_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set clock_trim_room 12
# Buffers hung on one tree net at most, where another net is near
set clock_hang_limit 2
# Share of the period by which a port register may stand from the mean after the tree, half the limit
set clock_balance_share 0.025
set clock_balance_rounds 4
# Registers that capture input ports and move up the tree: at most so many to one net, and the setup
# slack in ps that each must keep once it has moved
set early_capture_per_net 16
set early_capture_setup 40
set early_capture_skip_ports {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in\[[0-9]+\])$}
set cts_setup_margin 10
# Placement parasitics read hold 2 to 5 ps better than the extracted ones at ff
set hold_margin 10
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# ROUTING
# With the stock 0.25 on every layer, M2 and M3 carried 85% of the global route's demand (46% and 38% used)
# and M5 to M7 under 7%. Less M2 and M3 moves the longer wires up and eases detailed routing.
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_congestion_iterations 50
# percent; on the twenty nets of worst extracted slew that have 40 loads or fewer, extraction read up
# to 12% above the global route's estimate, so the repair aims 20% below the limit
set route_slew_margin 20

# ECO
# Repairs on the routed database time with the extracted parasitics. Their hold at ff read within 0.1 ps
# of sign-off's, while routing took up to 5 ps from what placement parasitics showed, so the routed
# database is repaired to 6 ps to keep 5 at sign-off.
set eco_hold_margin 6

# FINISH
# Each threshold voltage has its own implant, so a gap is filled with a filler of its neighbours' flavour
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {fakeregfile.*}
