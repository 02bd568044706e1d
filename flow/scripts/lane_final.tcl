# Lane finishing: fill, supply connections, final views
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/7_eco.odb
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

# Fill
# Plain fillers only, because decap added after routing can break spacing
# to the wires. Each gap takes the filler of its neighbours' Vt implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set block [ord::get_db_block]
set cells 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    incr cells
  }
}
puts [format "lane_final: %d cells, %d fillers" $cells $spacers]

# Views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $lane_dir/8_final.odb
write_def $lane_dir/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $lane_dir/8_final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $lane_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $lane_dir/8_final.spef
}
foreach corner {slow fast} {
  puts [format "lane_final: extracted, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
# Insertion delay for the top's tree
set insertion [open $lane_dir/clock_insertion.txt w]
foreach corner {slow fast} {
  puts [format "lane_final: mean clock insertion %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
  puts $insertion [format "%s %.1f" $corner [mean_clock_arrival clk $corner]]
  report_clock_latency -clocks clk -scenes $corner -digits 1
}
close $insertion
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 1
