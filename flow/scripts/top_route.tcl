# Top routing: global route, overflow check, detailed route
set top_dir $::env(TOP_DIR)
read_db $top_dir/6_cts.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(KIT_DIR)/setRC.tcl

# Layers and capacity
# Signals stay on M2 to M7. M8 and M9 carry power only. The lanes block M1 to M6 over
# their outlines, so the top crosses them on M7. We take more capacity off the crowded
# lower layers than off M4 to M7, as in the lane.
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(TOP_MAX_LAYER) 0.15

# Global route
set start [clock seconds]
pin_access
tee -variable grt_log [list global_route -congestion_iterations 30 -congestion_report_file $top_dir/7_congestion.rpt -allow_congestion -verbose]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $grt_log]
if {![llength $totals]} {
  error "top_route: no overflow total in the global router's report"
}
set overflow [lindex $totals end]
puts [format "top_route: global route overflow %d, %d s" $overflow [expr {[clock seconds] - $start}]]
if {$overflow > 0} {
  write_db $top_dir/7_route_failed.odb
  error "top_route: global route overflows by $overflow"
}

# Timing at global route
# The lanes' own clock insertion goes onto their clk pins, as in the tree stage.
estimate_parasitics -global_routing
source $top_dir/6_lane_latency.tcl
foreach corner {slow fast} {
  puts [format "top_route: at global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 1

# Repair on the global route's parasitics
# Long nets read slower here than at placement, so slew, setup and then hold are repaired once
# more, and the changed nets are routed again before the detailed router starts.
# The delay cells are freed for hold repair alone. Left free here, they served repair_design as
# wire buffers, and an HB1xp67 pair on an output-queue net gave 435 ps of slew and, once that
# net was routed again, a setup miss of 349 ps (record r21).
set_dont_use $::env(TOP_DONT_USE)
repair_design -slew_margin 10 -cap_margin 10

# The tree builder's copies of the output-queue gates stand far from the scan_en buffer that
# feeds them (767 ps of slew at SE, record r14). Repair takes scan_en for a constant under case
# analysis, so it runs once more with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
# The lanes' arcs are 5% early for hold repair, as in the tree stage.
set lanes [get_cells -filter "ref_name == ssu_lane" *]
set_timing_derate -cell_delay -early 0.90 $lanes
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "top_route: hold repair stopped at its buffer cap"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_timing_derate -cell_delay -early 0.95 $lanes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/7_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "top_route: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
write_db $top_dir/7_global_route.odb

# Detailed route
set start [clock seconds]
# A router that stops still leaves its database, so the later stages and sign-off can report
# what is open. The failure is printed and recorded.
if {[catch {detailed_route -output_drc $top_dir/7_route_drc.rpt -verbose 1} message]} {
  puts "top_route: detailed route FAILED: $message"
}
set markers 0
if {[file exists $top_dir/7_route_drc.rpt]} {
  set report [open $top_dir/7_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts [format "top_route: detailed route, %d DRC markers, %d s" $markers [expr {[clock seconds] - $start}]]

write_db $top_dir/7_route.odb
