# Top ECO, first session: extraction of the routed database
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_route.odb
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

# The repair runs in a session of its own, because the router read the wires that this extraction
# left in memory as violations all over the die (records r14 and r18).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $top_dir/7_eco_routed.spef
