# Lane ECO, first session: extraction of the routed database
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/7_route.odb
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $lane_dir/7_eco_routed.spef
