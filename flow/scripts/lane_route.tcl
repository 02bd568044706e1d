# Lane routing: global route, overflow check, detailed route
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/6_cts.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(LANE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $::env(KIT_DIR)/setRC.tcl

# Layers and capacity
# Signals stay on M2 to M6, the lane's top layer. We take more capacity off
# the crowded lower layers than off M4 to M6, which shortens detailed routing.
set_routing_layers -signal $::env(LANE_MIN_LAYER)-$::env(LANE_MAX_LAYER) -clock M4-$::env(LANE_MAX_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(LANE_MAX_LAYER) 0.15

# Global route
set start [clock seconds]
pin_access
tee -variable grt_log [list global_route -congestion_iterations 30 -congestion_report_file $lane_dir/7_congestion.rpt -allow_congestion -verbose]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $grt_log]
if {![llength $totals]} {
  error "lane_route: no overflow total in the global router's report"
}
set overflow [lindex $totals end]
puts [format "lane_route: global route overflow %d, %d s" $overflow [expr {[clock seconds] - $start}]]
if {$overflow > 0} {
  write_db $lane_dir/7_route_failed.odb
  error "lane_route: global route overflows by $overflow"
}

# Timing at global route, then repair on its parasitics
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "lane_route: at global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
set_dont_use $::env(LANE_DONT_USE)

# Slew on routed wires
# Twenty long nets behind placement buffers read up to 440 ps of slew on the extracted layout,
# against 320 ps, although they passed at placement. The global route's parasitics show them, so
# electrical repair runs again here, with a margin for the extraction.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 3} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "lane_route: hold repair stopped at its buffer cap"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_dir/7_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "lane_route: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
write_db $lane_dir/7_global_route.odb

# Detailed route
set start [clock seconds]
detailed_route -output_drc $lane_dir/7_route_drc.rpt -verbose 1
set markers 0
if {[file exists $lane_dir/7_route_drc.rpt]} {
  set report [open $lane_dir/7_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts [format "lane_route: detailed route, %d DRC markers, %d s" $markers [expr {[clock seconds] - $start}]]

write_db $lane_dir/7_route.odb
