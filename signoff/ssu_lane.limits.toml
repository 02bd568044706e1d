# ssu_lane: one lane partition of the sparse-dense stream unit, placed four times under ssu_top.
kind = "block"
kit = "asap7"
cells = 46000                   # ceiling: twice the 23,000-cell estimate at WINDOW = 8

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
