include = "signoff/aosta_pbuf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/aosta_pbuf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# ALLOWANCES
[[allow]]
what = "constant_output"
names = ["out0_queue[4]", "out1_queue[4]"]
reason = "bit 4 of an egress queue number names the port, so it is 0 on egress 0 and 1 on egress 1"
