# ssu_lane functional mode (times in ps, loads in fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Functional mode holds scan_en low, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# The views for the top are written without drivers, because write_timing_model adds the clock driver to every arc.
if {![info exists ::writing_timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The B store and dense macros come with a typical view only, so they take 10% each way instead of a corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers. Before the tree is built, at_mean_arrival gives the bare clock.
source /opt/signoff/sdc.tcl

# Budgets at the lane edge
# Every lane input is registered at its pin and every output leaves from a register, so a path
# across the edge runs from one top register to one lane register in 970 ps (1000 ps less 30 ps of
# uncertainty). The lane's part of it is short and the top's part is mostly wire.
# The beat and fill buses start at the trunk and fill registers in the middle of the band, about
# 230 um from the far pins of lane 0 or lane 3. Clock to output (60 ps at SS), that wire with
# repeaters (0.5 ps/um, 115 ps) and the four-way fanout (50 ps) make about 225 ps, so the top gets
# 600 ps and the lane keeps 370 ps.
# The reset leaves the top's reset register by the west pins and fans out over the whole band, up
# to 450 um to lane 3. The top gets 800 ps, and the lane's own reset register, which stands at the
# pin, keeps 170 ps.
# The tensor-engine registers stand under interleaved pins, so lane 0 reaches the east end of the
# edge and lane 3 the west end, about 500 um (250 ps) of wire and a merge into the queue. The top
# gets 650 ps of each output and the lane keeps 320 ps from its registers to the pins.
# For hold, every input comes from a top register that is balanced with the lane's registers and has
# at least 25 ps of clock to output at the fast corner, so the lane counts on 25 ps from outside. Flat
# timing across the two levels checks the real figure.
set outside [at_mean_arrival clk]

# beat bus from the trunk
set beat_inputs [get_ports {beat_valid beat_kind beat_first beat_last beat_context beat_word* beat_data*}]
set_input_delay {*}$outside -max 600 $beat_inputs
set_input_delay {*}$outside -min 25 $beat_inputs
set_output_delay {*}$outside -max 650 [get_ports beat_credit]
set_output_delay {*}$outside -min 0 [get_ports beat_credit]

# fill bus and context status
set fill_inputs [get_ports {fill_valid fill_context fill_row* fill_data* ctx_ready* ctx_error*}]
set_input_delay {*}$outside -max 600 $fill_inputs
set_input_delay {*}$outside -min 25 $fill_inputs

# gathered rows to the tensor-engine queues
set row_outputs [get_ports {out_valid out_last out_err out_context out_data*}]
set_output_delay {*}$outside -max 650 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs
set_input_delay {*}$outside -max 600 [get_ports out_credit]
set_input_delay {*}$outside -min 25 [get_ports out_credit]

# reset from the top's reset register
set_input_delay {*}$outside -max 800 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# scan ports
# With scan_en low a scan port carries no functional data, but the scan input of a chain's first
# flop is still a timing endpoint and the last flop still drives scan_out. A false path would leave
# that endpoint unconstrained, so the ports are timed like any other, with half the cycle outside.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
