include = "signoff/fbt_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fbt_slice/1_synth.v"
odb = "build/fbt_slice/final.odb"
gds = "build/fbt_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbt_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbt_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"
