# Top ECO, first and fourth sessions: extraction of a routed database
# ECO_STEP names the database and the SPEF: the routed one before the repair (route, the
# default), or the ECO's own after its detailed route (vt), for the threshold swaps.
set top_dir $::env(TOP_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "route"}]
set sources [dict create route [list 7_route.odb 7_eco_routed.spef] vt [list 7_eco_routed.odb 7_eco_vt.spef]]
if {![dict exists $sources $step]} {
  error "top_eco: no extraction step $step"
}
lassign [dict get $sources $step] database spef
read_db $top_dir/$database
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
write_spef $top_dir/$spef
