# Top ECO, second session: slew, setup and hold repair on the extracted routed wires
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
# The extracted wires are read ahead of the SDC, so that its port delays count from the registers
# nearest each corner's mean arrival on these wires, as in sign-off (port_reference.tcl), and once
# more after it, for the loads that it sets.
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco_routed.spef
}
# Hold at the scan ports is repaired 8 ps beyond the margin of the rest: the detailed route from
# the guides made the path from scan_in[16] 11.5 ps faster and missed hold by 6.5 ps there, the one
# miss of that build (record r24). The scan nets from the west pins to the chains' ends are the
# die's longest. The same allowance on every port added 449 more delay cells around the fiber and
# AXI4 inputs, and a setup path from the reset register into a clock gate lost 32 ps more in the
# route (record r24). This session's reports read scan port hold 8 ps low; the later sessions and
# sign-off have no allowance.
set ::port_hold_allowance 8
set ::port_hold_allowance_ports {scan_in* scan_out*}
source flow/scripts/port_reference.tcl
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco_routed.spef
}
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(TOP_MAX_LAYER) 0.15

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "top_eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

# Drivers over the slew limit on extracted nets
# repair_design leaves some drivers of long extracted nets over the limit at their own output pin,
# since it sizes them on its own estimate, which these nets do not have (EST-0027): drivers of the
# trunk's beat bus to the lanes kept 323 to 332 ps at their outputs after it (record r22). A
# buffer or inverter whose output pin is over the limit less the margin goes up one drive strength
# at a time, at most three, timed on the net's extracted wires. A pin over the limit at the far
# end of a wire, where a larger driver does not help, is left to repair_design and listed.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

proc next_drive {master} {
  global buffer_sizes inverter_sizes
  if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_[LR])$} $master -> size kind suffix]} {
    return ""
  }
  set sizes [expr {$kind eq "BUF" ? $buffer_sizes : $inverter_sizes}]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]$suffix
}

proc upsize_slew_drivers {margin} {
  set limit 320.0
  # Only for this search: the library's limit less the margin
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set steps [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set left {}
    set changed 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name pin_limit slew slack]} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "top_eco: no pin $name, which is over the slew limit"
      }
      set inst [get_cells -of_objects $pin]
      set bigger [next_drive [get_property $inst ref_name]]
      if {[get_property $pin direction] ne "output" || $bigger eq ""} {
        # The lanes' views set no slew limit on their pins, so only the top's own cells are listed.
        if {[get_property $inst ref_name] ne "ssu_lane"} {
          lappend left $name
        }
        continue
      }
      replace_cell $inst $bigger
      dict incr steps [get_full_name $inst]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  # A limit on the whole design binds every pin, the lanes' inputs too, where the views set none, so
  # it is lifted again rather than left at the library's value.
  set_max_transition 10000 [current_design]
  puts "top_eco: [dict size $steps] drivers sized up for slew at their outputs; [llength $left] pins left over [expr {$limit * (1.0 - $margin / 100.0)}] ps: [lrange $left 0 19]"
}

# Extracted timing
# One extraction, read back into each corner above, because extract_parasitics with two corners
# loaded annotates only one.
# The lanes are timed through their views alone, as sign-off times them. The tree stage's added
# latency on their clk nets (6_lane_latency.tcl) came from an insertion measured behind a port
# driver that the views do not have (record r22).
report_slack "routed"

# Repair
# Only new and resized cells move: every other instance is locked through legalization. The
# ports' nets stay as routed, since a buffer on an input port's net left the lane's router with a
# broken net (record r11).
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach port [$block getBTerms] {
  set port_net [$port getNet]
  if {$port_net ne "NULL" && [$port_net getSigType] ni {POWER GROUND CLOCK}} {
    set_dont_touch [sta::find_net [$port_net getName]]
  }
}

# Clock drivers sized for the typical corner (top_eco_clock_slew.tcl), ahead of the lane edge,
# which measures the tree as sized
set sizes [open $top_dir/7_eco_clock_sizes.txt]
set resized_clock_drivers 0
foreach line [split [string trim [read $sizes]] \n] {
  if {$line eq ""} {
    continue
  }
  # Names hold escaped brackets, so the line is split by pattern, not as a Tcl list.
  if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
    error "top_eco: unreadable clock size line: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top_eco: no clock driver $name to size"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr resized_clock_drivers
}
close $sizes
puts "top_eco: $resized_clock_drivers clock drivers sized up for the typical corner's slew"

source flow/scripts/top_clock.tcl
source flow/scripts/top_eco_clock.tcl
report_slack "after the lane edge"

# The slew margin covers the difference between this extraction and sign-off's, which found 37
# pins over the limit that repair at global route had passed (record r17). The delay cells stay
# barred here and are freed for hold repair alone (record r21).
repair_design -slew_margin 10 -cap_margin 5
upsize_slew_drivers 5
repair_timing -setup -setup_margin 2 -skip_gate_cloning -skip_pin_swap
report_slack "after slew and setup repair"

# Hold in both modes, with the lanes' arcs 5% early as in the tree stage, because flat timing
# read the lane edge 9 ps below the top's own timing (record r17).
unset_case_analysis [get_ports scan_en]
set lanes [get_cells -filter "ref_name == ssu_lane" *]
set_timing_derate -cell_delay -early 0.90 $lanes
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 3 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "top_eco: hold repair stopped at its buffer cap"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_timing_derate -cell_delay -early 0.95 $lanes
set_case_analysis 0 [get_ports scan_en]
report_slack "after hold repair, new nets estimated"

# Delay cells that hold repair put on loaded nets broke the slew and capacitance limits (hold13819
# drove 31 fF at 711 ps in record r21), so electrical repair runs once more, with the delay cells
# barred again.
repair_design -slew_margin 10 -cap_margin 5
upsize_slew_drivers 5
report_slack "after the last electrical repair"

# Resized cells are freed for legalization, since a locked cell that grew overlapped its
# neighbour (DPL-0033, record r18).
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
# New and resized cells keep a site clear on each side, so that their pins do not take the access
# points that the first route gave their unchanged neighbours.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  set_placement_padding -instances [lmap name $moved {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rewire the nets of new, resized and moved cells
set added 0
set changed 0
set rewired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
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
puts "top_eco: $added cells added, $changed resized or moved, $rewired nets rewired"

global_route -end_incremental -allow_congestion
global_connect
write_db $top_dir/7_eco_placed.odb
