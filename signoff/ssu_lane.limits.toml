# ssu_lane: one lane partition of the sparse-dense stream unit, placed four times under ssu_top.
kind = "block"
kit = "asap7"
cells = 46000                   # planned synthesized cells: twice the 23,000-cell estimate at WINDOW = 8;
                                # sign-off holds synthesis to 1.5 times this, and no figure bounds the cells added after placement

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6               # the lane's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# outline fixed at RTL freeze: 85.644 x 162.270 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 13828
max = 13967
