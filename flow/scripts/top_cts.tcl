# Top clock trees, lane clock branch, scan order and timing repair
set top_dir $::env(TOP_DIR)
read_db $top_dir/5_place.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

# Slow and fast corners
# The register files have a typical view only, read into both corners. The lanes come with a view per corner.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "top_cts: constraint matches nothing: $unmatched"
}

source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scripts/top_clock.tcl
source flow/scripts/top_cts_trees.tcl
source flow/scripts/top_cts_lane.tcl
source flow/scripts/top_cts_scan.tcl
source flow/scripts/top_cts_repair.tcl

write_db $top_dir/6_cts.odb
