# Top placement: global placement, electrical repair, legalization
set top_dir $::env(TOP_DIR)
read_db $top_dir/4_scan.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}

# Constraints must match the netlist
tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "top_place: constraint matches nothing: $unmatched"
}

# Parasitic estimates
# The platform's single clock wire value (51 ohm/um) is far above M5's, where the tree will
# run, so clock nets take M5. Signal nets take the mean of M2 to M5, since the long
# interleaved nets of the band climb to M4 and M5.
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25

# Global placement
# The band is only about a tenth full, so a target density of 0.6 lets the cells gather at
# their pins and at the lanes' edges instead of spreading over the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_buffers
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
buffer_ports -inputs -outputs

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Tensor-engine output registers under their pins
# The placer pulls each register towards the lane that feeds it, up to 300 um from its pin.
# So each register, with the inverter after its QN and its output buffer, moves into the
# bottom rows right above its pin, taking the rows in turn. Legalization then moves it
# only off the taps, and repair buffers the long net from the lane instead.
set outputs {}
foreach bterm [$block getBTerms] {
  if {![string match te_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set chain {}
  set inst [driver_of [$bterm getNet]]
  while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    lappend chain $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![[$inst getMaster] isSequential]} {
    error "top_place: [$bterm getName] does not come straight from a register"
  }
  lappend outputs [list [[$bterm getBBox] xCenter] $inst {*}$chain]
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set widest [tcl::mathfunc::max {*}[lmap output $outputs {
  tcl::mathop::+ {*}[lmap inst [lrange $output 1 end] {[$inst getMaster] getWidth}]
}]]
set outputs [lsort -real -index 0 $outputs]
set pitch [tcl::mathfunc::min {*}[lmap west [lrange $outputs 0 end-1] east [lrange $outputs 1 end] {
  expr {[lindex $east 0] - [lindex $west 0]}
}]]
set rows [expr {int(ceil($widest / $pitch)) + 1}]
set index 0
foreach output $outputs {
  set pin [lindex $output 0]
  set x [expr {$pin - $widest / 2}]
  set x [expr {[$core xMin] + max(0, round(($x - [$core xMin]) / double($site_width))) * $site_width}]
  set y [expr {[$core yMin] + ($index % $rows) * $row_height}]
  foreach inst [lrange $output 1 end] {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr index
}

# Electrical and setup repair, legalization
# Each lane's transfer permission reaches its 162 output registers along the whole edge, because
# the pins interleave the lanes. Buffering alone left that net 225 ps short, so setup repair runs
# here already.
estimate_parasitics -placement
repair_design

# Scan enable tree
# Both modes hold scan_en by case analysis, so repair_design takes it for a constant and leaves
# its 9,900 loads on one net. We lift the case analysis for one more repair, which buffers it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Cloning the output-queue clock gates put clones up to 360 um from their enable logic, so the
# gates are sized and buffered instead.
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "top_place: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "top_place: $net grid check failed: $message"
    incr unconnected
  }
}
if {$unconnected} {
  error "top_place: $unconnected supply problems"
}

# Unconstrained endpoints
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $setup_log] ne ""} {
  error "top_place: check_setup is not clean"
}

# Figures
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "top_place: die %.3f x %.3f um, core %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts [format "top_place: %d placed cells (%.1f um2), %d taps, lanes and register files %.1f um2" $cells $cell_area $taps $macro_area]
puts [format "top_place: utilization %.1f%% (cells, lanes and register files over the core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Tensor-engine output registers under their pins
set distances {}
foreach output $outputs {
  lassign $output pin inst
  set box [$inst getBBox]
  lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin) + [$box yMin] - [$core yMin]) / double($dbu)}]
}
set distances [lsort -real $distances]
puts [format "top_place: %d tensor-engine output registers from their pins: median %.1f um, worst %.1f um" \
  [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]

# NoC logic near the AXI4 pins
set noc_x {}
set noc_y {}
foreach cell [all_registers -clock noc_clk] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend noc_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend noc_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set axi_x [lmap bterm [$block getBTerms] {
  expr {[string match m_axi_* [$bterm getName]] ? [[$bterm getBBox] xCenter] / double($dbu) : [continue]}
}]
puts [format "top_place: %d noc_clk registers at x = %.1f to %.1f um (mean %.1f), y mean %.1f um; AXI4 pins at x = %.1f to %.1f um" \
  [llength $noc_x] [tcl::mathfunc::min {*}$noc_x] [tcl::mathfunc::max {*}$noc_x] \
  [expr {[tcl::mathop::+ {*}$noc_x] / [llength $noc_x]}] [expr {[tcl::mathop::+ {*}$noc_y] / [llength $noc_y]}] \
  [tcl::mathfunc::min {*}$axi_x] [tcl::mathfunc::max {*}$axi_x]]

puts "top_place: worst setup paths at the slow corner"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $top_dir/5_place.odb
