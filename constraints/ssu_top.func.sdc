# ssu_top functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name noc_clk -period 1250 [get_ports noc_clk]
set_clock_uncertainty -setup 35 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# mode
# Functional mode holds scan_en low, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging register files come with a typical view only, so they take 10% each way instead of a corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Port delays count from the mean clock arrival at the registers. Before the tree is built, at_mean_arrival gives the bare clock.
source /opt/signoff/sdc.tcl

# fiber and tensor-engine ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports {fib_valid fib_kind* fib_last fib_data* te_ready*}]
set core_outputs [get_ports {fib_ready te_valid* te_last* te_err* te_data*}]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 450 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# core reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# AXI4 read manager
set outside [at_mean_arrival noc_clk]
set noc_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set noc_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 600 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 600 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# NoC reset
set_input_delay {*}$outside -max 500 [get_ports noc_rst_n]
set_input_delay {*}$outside -min 0 [get_ports noc_rst_n]

# crossings between clk and noc_clk
# The clocks are asynchronous. Every path between them belongs to the crossing FIFO (its Gray-coded pointers,
# or its data, read only once the pointers have passed), the fill handshake or a passed reset. We bound
# each path to one core cycle and leave hold unchecked there.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks noc_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks clk]

# scan ports
# With scan_en low a scan port carries no functional data, but the scan input of a chain's first
# flop is still a timing endpoint and the last flop still drives scan_out. A false path would leave
# that endpoint unconstrained, so the ports are timed like any other. The specification gives them no
# functional budget, and we give them 200 ps outside because the chains of lanes 2 and 3 leave their
# lanes about 400 um from the west pins. Chain 19 shifts on noc_clk, the rest on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 200 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set outside [at_mean_arrival noc_clk]
set_input_delay {*}$outside -max 200 [get_ports {scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]

