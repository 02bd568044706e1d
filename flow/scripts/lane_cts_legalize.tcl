# Lane clock tree stage, second session: legalization and figures
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/6_cts_repaired.odb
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
set_propagated_clock [all_clocks]
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
  puts [format "lane_cts: mean clock insertion %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
}
foreach corner {slow fast} {
  puts [format "lane_cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -format end

set insertion [open $lane_dir/clock_insertion.txt w]
foreach corner {slow fast} {
  puts $insertion [format "%s %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $insertion

write_db $lane_dir/6_cts.odb
