# ssu_top: the sparse-dense stream unit, four ssu_lane partitions under the shared top logic.
kind = "block"
kit = "asap7"
cells = 32000                   # planned synthesized cells: twice the 16,000-cell estimate of the top's own logic;
                                # sign-off holds synthesis to 1.5 times this, and no figure bounds the cells added after placement

[timing]
max_delay_ns = 1.0              # crossings between clk and noc_clk

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ports, functional mode
[[timing.port]]
name = ["fib_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["te_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n", "noc_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 1.4               # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# throughput, from the sustained workload
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rows_per_kcycle"
min = 4000

# latency of an idle unit, fiber port to tensor-engine port
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline fixed at RTL freeze: 497.232 x 249.480 um at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 123429
max = 124670
