# Top floorplan: outline, the four lanes along the north edge, the staging register files in the band
set top_dir $::env(TOP_DIR)
source $::env(KIT_DIR)/liberty_suppressions.tcl
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_verilog $top_dir/1_synth.v
link_design ssu_top

# Constraints must match the netlist
tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "top_floorplan: constraint matches nothing: $unmatched"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Instances by master
set lanes {}
set regfiles {}
set cells 0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells [expr {![$master isBlock]}]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getName] {
    ssu_lane {lappend lanes $inst}
    fakeregfile_128x64 {lappend regfiles $inst}
  }
}
if {[llength $lanes] != 4 || [llength $regfiles] != 4} {
  error "top_floorplan: expected 4 ssu_lane and 4 fakeregfile_128x64, found [llength $lanes] and [llength $regfiles]"
}
set lanes [lsort -command by_name $lanes]
set regfiles [lsort -command by_name $regfiles]
foreach inst $lanes lane {0 1 2 3} {
  if {![string match *$lane [$inst getName]]} {
    error "top_floorplan: [$inst getName] does not look like lane $lane"
  }
}

set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]

# Outline
# The core takes all instance area at the starting utilization, at 2:1. A lane pin lands on
# the top's M3 and M5 tracks only if the lane's origin is a multiple of both pitches and
# of the site, which is every 0.432 um.
set utilization $::env(TOP_UTILIZATION)
set aspect $::env(TOP_ASPECT)
set lane_grid 0.432
set core_area [expr {$instance_area / $utilization}]
set core_width [snap_up [expr {sqrt($aspect * $core_area)}] $lane_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The lanes with their channels must fit across the core, and the band under them must hold
# the register files with a row of keep-out and a row of logic on either side.
set channel $::env(TOP_LANE_CHANNEL)
set row_width [expr {4 * $lane_width + 4 * $channel}]
set band_needed [expr {$regfile_height + 4 * $row_height}]
if {$row_width > $core_width || $lane_height + $band_needed > $core_height} {
  error "top_floorplan: the lanes ($row_width x $lane_height um with channels) leave no band of $band_needed um in the core ($core_width x $core_height um)"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Lanes
# They stand in lane order along the north edge, centred, with equal channels between them.
# Each carries a keep-out of half a channel on either side and three rows on the south, so the
# channels stay plain and the lanes' south pins keep room for their drivers. The band's M5
# straps end short of a lane's power grid halo, so the two rails next to a lane have no via to
# the grid, and cells on them read the band's worst drop (record r15). Snapping the lane pitch
# to the lane grid narrows the channels by up to 0.432 um.
set lane_y [expr {$margin + [snap_down [expr {$core_height - $lane_height}] $row_height]}]
set lane_step [snap_down [expr {$lane_width + $channel}] $lane_grid]
set first_x [snap_down [expr {$margin + ($core_width - 3 * $lane_step - $lane_width) / 2}] $lane_grid]
set keep_out [expr {round($channel / 2 * $dbu)}]
set lane_south [expr {round(3 * $row_height * $dbu)}]
set index 0
foreach inst $lanes {
  set x [expr {$first_x + $index * $lane_step}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $lane_south}] \
    [expr {[$box xMax] + $keep_out}] [$box yMax]
  incr index
}
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y [expr {$lane_south / double($dbu)}]

# Staging register files
# Two facing pairs with their backs abutted, above the fiber port's pins. The kit's macro has
# every signal pin on its west edge (M4), so MY turns that edge to the east. The channel of a
# pair carries both macros' nets out on M3 and M5, one track a net, and two strips of hold
# buffers, about five BUFx2 for each input at half density.
set order_channel [open $top_dir/pin_order.txt]
set order [split [string trim [read $order_channel]] \n]
close $order_channel
set fiber_first [lsearch -exact $order fib_valid]
set fiber_last [lsearch -exact $order {fib_data[255]}]
set fiber_x [expr {$margin + $core_width * ($fiber_first + $fiber_last + 1) / 2.0 / [llength $order]}]

set regfile_pins 0
set regfile_inputs 0
foreach mterm [$regfile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr regfile_pins
  if {[$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]]} {
    incr regfile_inputs
  }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set strip [snap_up [expr {5 * $regfile_inputs * $buffer_area / (0.5 * $regfile_height)}] $site_width]
set tech [ord::get_db_tech]
set tracks_per_um 0.0
foreach layer {M3 M5} {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitch])}]
}
set pair_channel [snap_up [expr {2 * $regfile_pins / $tracks_per_um + 2 * $strip}] $site_width]

set group_width [expr {4 * $regfile_width + 2 * $pair_channel}]
set group_x [snap_down [expr {$fiber_x - $group_width / 2}] $site_width]
set regfile_y [expr {$margin + [snap_down [expr {($lane_y - $margin - $regfile_height) / 2}] $row_height]}]

# Register file pins on tracks
# The register file's signal pins are 24 nm squares of M4 on its edge, with M3 blocked under
# them, so the router can reach a pin only along an M4 track or from an M5 track above it. At
# y = 26.73 um every pin stood 6 nm off the M4 tracks, and the detailed router found no path
# into some of them (DRT-0255, records r13 and r14). Each register file moves up and east, on
# the placement grid, until its pins' centres lie on M4 tracks and, where the site grid allows
# it (R0), on M5 tracks too, with the pin edge clear of the core grid's M5 straps. The backs of a
# pair then stand apart by up to a few um instead of abutting.
proc on_track {position layer} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$layer eq "M4"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [expr {($position - $origin) % $step == 0}]
}

# The core grid's M5 strap pairs (top_pdn.tcl: 0.12 um straps 0.072 um apart, every 5.4 um from
# 0.3 um into the core) drop via stacks to the rails, which block M4 in the channel. A pin edge
# keeps 0.5 um from them.
proc clear_of_straps {edge} {
  global core dbu
  set start [expr {[$core xMin] + round(0.3 * $dbu)}]
  set pitch [expr {round(5.4 * $dbu)}]
  set width [expr {round(0.312 * $dbu)}]
  set clearance [expr {round(0.5 * $dbu)}]
  set phase [expr {($edge - $start) % $pitch}]
  return [expr {$phase >= $width + $clearance && $phase <= $pitch - $clearance}]
}

# Smallest grid position at or above value (um) whose pin centre, offset (dbu) from it, is on the
# layer's tracks and whose pin edge, edge (dbu) from it, is clear of the straps
proc onto_track {value grid_origin grid_step offset layer {edge ""}} {
  global dbu
  set position [expr {$grid_origin + $grid_step * int(ceil((round($value * $dbu) - $grid_origin) / double($grid_step)))}]
  for {set step 0} {$step < 400} {incr step} {
    if {($layer eq "" || [on_track [expr {$position + $offset}] $layer]) &&
        ($edge eq "" || [clear_of_straps [expr {$position + $edge}]])} {
      return [expr {$position / double($dbu)}]
    }
    incr position $grid_step
  }
  error "top_floorplan: no grid position near $value puts the register file pins on $layer tracks"
}

set pin_box ""
foreach mterm [$regfile_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set regfile_y [onto_track $regfile_y [$core yMin] [$site getHeight] $pin_y M4]

set x $group_x
set positions {}
foreach orientation {MY R0 MY R0} gap [list $pair_channel 0.0 $pair_channel 0.0] {
  if {$orientation eq "MY"} {
    set x [onto_track $x [$core xMin] [$site getWidth] 0 "" [$regfile_master getWidth]]
  } else {
    set x [onto_track $x [$core xMin] [$site getWidth] $pin_x M5 0]
  }
  lappend positions $x
  set x [expr {$x + $regfile_width + $gap}]
}

foreach inst $regfiles x $positions orientation {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Hold buffer strips along the pin edges, and a row of keep-out on the other sides
set strip_dbu [expr {round($strip * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst $regfiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_dbu}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $strip_dbu}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$region]
  $blockage setSoft
  odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $row_dbu}] [$box xMax] [expr {[$box yMax] + $row_dbu}]
}

# Taps
# The kit's tap cell is also its end cap. The lanes' rows are already cut, so the halo here
# only clears one site and one row around the register files.
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL_ASAP7_75t_* [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}
set tap_master [lindex [lsort $taps] 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $site_width -halo_width_y $row_height

# Legal macros
set core [$block getCoreArea]
set macros [concat $lanes $regfiles]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "top_floorplan: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    error "top_floorplan: $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      error "top_floorplan: $name overlaps [$other getName]"
    }
  }
}

# Figures
puts [format "top_floorplan: instance area %.1f um2 (4 lanes, 4 register files, %d std cells)" $instance_area $cells]
puts [format "top_floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "top_floorplan: utilization %.1f%% before taps" [expr {100 * $instance_area / ($core_width * $core_height)}]]
puts [format "top_floorplan: band under the lanes %.3f um, pair channel %.2f um, hold strips %.2f um" \
  [expr {$lane_y - $margin}] $pair_channel $strip]
set previous ""
foreach inst $macros {
  set box [$inst getBBox]
  set gap ""
  if {$previous ne "" && [lsearch $lanes $inst] >= 0} {
    set gap [format "  channel %.3f um" [expr {([$box xMin] - [[$previous getBBox] xMax]) / double($dbu)}]]
  }
  puts [format "top_floorplan: %-34s %-18s %3s at (%.3f, %.3f)%s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $gap]
  set previous $inst
}

write_db $top_dir/2_floorplan.odb
