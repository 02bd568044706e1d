# Lane hold ECO on the routed database, timed on extracted wires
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

# Scan paths
# With scan_en held low, the scan flops' SI checks are off and their clock
# gates' test enables are constant, so shift-mode hold is never seen. We leave
# scan_en free here, which times functional and shift paths together.
unset_case_analysis [get_ports scan_en]
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(LANE_DONT_USE)
set_routing_layers -signal $::env(LANE_MIN_LAYER)-$::env(LANE_MAX_LAYER) -clock M4-$::env(LANE_MAX_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(LANE_MAX_LAYER) 0.15

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "lane_eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

# Extracted timing
# The tree was built and repaired on estimated clock wires, which came out
# about 80 ps slower than the routed ones, so the skew between leaves as
# routed leaves a few scan and data hops short of hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_slack "routed"

# Slew and hold repair
# Only new cells move: every other instance is locked through legalization.
set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 4 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "lane_eco: hold repair stopped at its buffer cap"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rewire the nets of the new cells
set known [dict create]
foreach name $before {
  dict set known $name 1
}
set added 0
set rewired 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
puts "lane_eco: $added hold buffers added, $rewired nets rewired"
# The incremental router reports congestion from the routed wires around the
# changed nets, which the detailed router then clears.
global_route -end_incremental -allow_congestion
global_connect

# Detailed route of the changed nets
detailed_route -output_drc $lane_dir/7_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $lane_dir/7_eco_drc.rpt]} {
  set report [open $lane_dir/7_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "lane_eco: detailed route, $markers DRC markers"

write_db $lane_dir/7_eco.odb

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_slack "after the ECO"
