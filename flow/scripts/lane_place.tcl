# Lane placement: taps, global placement, electrical repair, legalization
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/4_scan.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}

# Constraints must match the netlist
tee -variable sdc_log [list read_sdc $::env(LANE_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "lane_place: constraint matches nothing: $unmatched"
}

# Parasitic estimates
# The platform gives clock wires 51 ohm/um, about three times M5, where the
# tree will run. We take M5 for clock nets and M2 and M3 for signal nets.
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

set_dont_use $::env(LANE_DONT_USE)
set layers $::env(LANE_MIN_LAYER)-$::env(LANE_MAX_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(LANE_MAX_LAYER)
set_global_routing_layer_adjustment $layers 0.25

# Taps
# The kit's tap cell also serves as the end cap, so even the short rows in the
# SRAM channels get a tap at each end.
set block [ord::get_db_block]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.108 -halo_width_y 0.27
global_connect

# Global placement
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Electrical repair and legalization
estimate_parasitics -placement
repair_design

# Scan enable tree
# Both modes hold scan_en by case analysis, so repair_design takes it for a
# constant and leaves its 3,800 loads on one net. We lift the case analysis
# for one more repair, which buffers that net, and set it again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "lane_place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "lane_place: $net grid check failed: $message"
    incr unconnected
  }
}
if {$unconnected} {
  error "lane_place: $unconnected supply problems"
}

# Constraint coverage
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  error "lane_place: check_setup is not clean"
}

# Figures
set cells 0
set cell_area 0.0
set taps 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
puts [format "lane_place: die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "lane_place: %d placed cells (%.1f um2), %d taps" $cells $cell_area $taps]
report_design_area
puts [format "lane_place: setup WNS %.1f ps, TNS %.1f ps at the slow corner" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end

write_db $lane_dir/5_place.odb
