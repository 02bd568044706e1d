include = "signoff/ssu_lane.limits.toml"
design = "designs/ssu_lane.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ssu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# used only by the top's bench, in which the lane is tested where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
