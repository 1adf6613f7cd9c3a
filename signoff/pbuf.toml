include = "signoff/pbuf.limits.toml"
design = "design.json"

[vars]
flow = "build/flow/results/asap7/pbuf/base"

[files]
synth = "build/synth/pbuf.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets that the specification sets for shift mode (Scan) and for the
# scan ports in functional mode: 20% of the chain's own clock period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [20, 20]
output_pct = [0, 20]
