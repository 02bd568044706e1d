include = "signoff/ssu_top.limits.toml"
design = "designs/ssu_top.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ssu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_top.shift.sdc"]

# scan ports in functional mode (the specification gives them no budget; see the top's constraints)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# the hardened lane, placed four times; its views come from its own level
[[macro]]
name = "ssu_lane"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
