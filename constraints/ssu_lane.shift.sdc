# ssu_lane scan shift mode (times in ps, loads in fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Shift mode holds scan_en high, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# every port
# The top times its own ports at 2000 ps in shift. A lane port adds up to 1000 ps of wire across the top
# (the scan chains run from the west pins to every lane), so the lane takes 3000 ps on each side.
# For hold, the top drives every lane input through at least a register or a buffer chain and
# wire, so the lane counts on 25 ps from outside, as in functional mode.
set outside [at_mean_arrival clk]
set lane_inputs [get_ports {rst_n scan_en scan_in* beat_valid beat_kind beat_first beat_last beat_context beat_word* beat_data* fill_valid fill_context fill_row* fill_data* ctx_ready* ctx_error* out_credit}]
set lane_outputs [get_ports {scan_out* beat_credit out_valid out_last out_err out_context out_data*}]
set_input_delay {*}$outside -max 3000 $lane_inputs
set_input_delay {*}$outside -min 25 $lane_inputs
set_output_delay {*}$outside -max 3000 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
