include = "signoff/ssu_lane.limits.toml"
design = "designs/ssu_lane.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ssu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_lane.shift.sdc"]

# Port budgets at the lane's edge, the lane's share of the top's register-to-register paths
# (derived in the lane's functional constraints). Every input keeps 25 ps of hold from the top's
# launching register.
[[timing.port]]
name = ["beat_*", "fill_*", "ctx_*", "out_*"]
modes = ["func"]
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.025, 0.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.025, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# built views, on the release kit
[files]
synth = "build/ssu_lane/1_synth.v"
odb = "build/ssu_lane/8_final.odb"
gds = "build/ssu_lane/8_final.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/asap7/lef/fakeram7_64x256.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/kit/asap7/lef/fakeram_256x64.lef"
lib = "build/kit/asap7/lib/NLDM/fakeram_256x64.lib"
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
