include = "signoff/fbt_slice_1ghz.limits.toml"
design = "build/eco/src/design_1ghz.json"
patience = 4

[files]
synth = "build/fbt_slice_eco/1_synth.v"
odb = "build/fbt_slice_eco/final.odb"
gds = "build/fbt_slice_eco/final.gds"

# FROZEN DATABASE
# The revision is an ECO on the routed database of the base revision. Keeping placement holds every
# cell of that database in its place, the ten register file macros among them.
[frozen]
start = "build/fbt_slice/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "placement"]
except = ["g_bank[*].u_bank.no_issue_next*"]
reason = "each bank gains the no_issue_next flop, a new sink on the clock leaf of the nearest register of its bank on the ungated clk tree"

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "bench_completion_latency_cycles"
max = 9

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbt_slice.func.sdc"]
vars = { FBT_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fbt_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset", "u_cdc.acknowledge", "u_cdc.request"]
reason = "level signals of the four-phase handshake and the core reset status, each through a two-stage fbt_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through fbt_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stages"]
modes = ["func"]
reason = "asserted asynchronously and released through fbt_reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.state", "u_ahb.hreadyout"]
modes = ["func"]
reason = "released after an hclk edge, as AHB-Lite requires, and read by the AHB slave only while its synchronized reset is asserted, to tell the two release edges from the reset edges"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_address", "u_cdc.held_write", "u_cdc.held_write_data", "u_cdc.held_read_data", "u_cdc.held_error"]
reason = "held stable while the request or acknowledge that qualifies them is up, and read only after it has passed its synchronizer"

# PORT BITS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = [
  "cpl0_data[20]", "cpl0_data[21]", "cpl0_data[22]", "cpl0_data[23]", "cpl0_data[24]",
  "cpl0_data[25]", "cpl0_data[26]", "cpl0_data[27]", "cpl0_data[28]", "cpl0_data[29]",
  "cpl0_data[30]", "cpl0_data[31]", "cpl1_data[16]", "cpl1_data[17]", "cpl1_data[18]",
  "cpl1_data[19]", "cpl1_data[20]", "cpl1_data[21]", "cpl1_data[22]", "cpl1_data[23]",
  "cpl1_data[24]", "cpl1_data[25]", "cpl1_data[26]", "cpl1_data[27]", "cpl1_data[28]",
  "cpl1_data[29]", "cpl1_data[30]", "cpl1_data[31]",
]
reason = "bits 31:20 of a fence completion and 31:16 of a barrier release are defined as zero by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "evt0_data[23]", "evt0_data[24]", "evt0_data[25]", "evt0_data[26]", "evt0_data[27]",
  "evt0_data[28]", "evt0_data[29]", "evt0_data[30]", "evt0_data[31]", "evt1_data[23]",
  "evt1_data[24]", "evt1_data[25]", "evt1_data[26]", "evt1_data[27]", "evt1_data[28]",
  "evt1_data[29]", "evt1_data[30]", "evt1_data[31]", "evt2_data[23]", "evt2_data[24]",
  "evt2_data[25]", "evt2_data[26]", "evt2_data[27]", "evt2_data[28]", "evt2_data[29]",
  "evt2_data[30]", "evt2_data[31]", "evt3_data[23]", "evt3_data[24]", "evt3_data[25]",
  "evt3_data[26]", "evt3_data[27]", "evt3_data[28]", "evt3_data[29]", "evt3_data[30]",
  "evt3_data[31]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]",
  "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]",
  "req_data[29]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]",
  "hprot[2]", "hprot[3]", "hmastlock",
]
reason = "bits that the interface specification defines as ignored: the upper bits of an event and of a request, htrans[0] since SEQ and NONSEQ are served alike, and hburst, hprot and hmastlock"
