include = ["signoff/ssu_top.limits.toml", "signoff/ssu_top.bumps.toml"]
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

# built views, on the release kit
[files]
synth = "build/ssu_top/1_synth.v"
odb = "build/ssu_top/8_final.odb"
gds = "build/ssu_top/8_final.gds"

[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/asap7/lef/fakeregfile_128x64.lef"
lib = "build/kit/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["model/macros/fakeregfile_128x64.sv"]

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

# the hardened lane, placed four times; its views come from its own level
[[macro]]
name = "ssu_lane"
lef = "build/ssu_top/lane/ssu_lane.lef"
gds = "build/ssu_lane/8_final.gds"
lib = { slow = "build/ssu_top/lane/ssu_lane_slow.lib", typical = "build/ssu_top/lane/ssu_lane_typical.lib", fast = "build/ssu_top/lane/ssu_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# crossings between clk and noc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_rd.fill_ack", "u_axi_rd.noc_hold", "u_fill.core_hold", "u_fill.core_reset", "u_fill.fill_req", "u_fill_cdc.read_gray", "u_fill_cdc.write_gray"]
reason = "the fill request and its acknowledge, the resets passed between the domains and the FIFO's Gray pointers, each through ssu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fill_cdc.g_entry[*].value"]
to = ["u_fill.beat_data", "u_fill.beat_error", "u_fill.beat_last"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_fill.fill_beats", "u_fill.fill_address"]
to = ["u_axi_rd.beats_left", "u_axi_rd.address"]
reason = "fill request fields, held from the request until its acknowledge and loaded when the synchronized request is seen"

# outputs that the AXI4 read manager fixes: bursts start on 32-byte beats, arsize is 5 (or 0 while
# arvalid is low) and arburst is INCR (or 0 while arvalid is low)
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arsize[1]", "m_axi_arburst[1]"]
reason = "bursts are aligned to their 32-byte beats, arsize is 5 and arburst INCR, and both read 0 while arvalid is low"
