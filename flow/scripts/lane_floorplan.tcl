# Lane floorplan: outline, dense tile on the north edge, B store on the west edge
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/1_synth.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}

# Constraints must match the netlist
tee -variable sdc_log [list read_sdc $::env(LANE_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "lane_floorplan: constraint matches nothing: $unmatched"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# SRAMs by master
set dense {}
set bstore {}
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getName] {
    fakeram_256x64 {lappend dense $inst}
    fakeram7_64x256 {lappend bstore $inst}
  }
}
if {[llength $dense] != 4 || [llength $bstore] != 1} {
  error "lane_floorplan: expected 4 fakeram_256x64 and 1 fakeram7_64x256, found [llength $dense] and [llength $bstore]"
}
set dense [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $dense]
set bstore [lindex $bstore 0]

set dense_master [[lindex $dense 0] getMaster]
set dense_width [expr {[$dense_master getWidth] / double($dbu)}]
set dense_height [expr {[$dense_master getHeight] / double($dbu)}]
set bstore_master [$bstore getMaster]
set bstore_height [expr {[$bstore_master getHeight] / double($dbu)}]

# Signal pins of a macro, and those of them that need hold buffers
proc signal_pins {master} {
  set total 0
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr total
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  return [list $total $inputs]
}

lassign [signal_pins $dense_master] dense_pins dense_inputs
set bstore_inputs [lindex [signal_pins $bstore_master] 1]

# Hold buffer strips along the pin edges
# Each macro input needs about five hold buffers, placed at half density.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set dense_strip [snap_up [expr {5 * $dense_inputs * $buffer_area / (0.5 * $dense_height)}] $site_width]
set bstore_strip [snap_up [expr {5 * $bstore_inputs * $buffer_area / (0.5 * $bstore_height)}] $site_width]

# Channel between the macros of a facing pair
# The nets of both macros leave the channel southwards on M3 and M5, one
# track each, and the two hold strips come on top of that.
set tracks_per_um 0.0
foreach layer {M3 M5} {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer] getPitch])}]
}
set channel [expr {2 * $dense_pins / $tracks_per_um + 2 * $dense_strip}]

# Outline
# The width is set by the dense tile: two facing pairs, backs abutted in the
# middle and outer backs flush with the core edges. The height then gives the
# starting utilization.
set utilization $::env(LANE_UTILIZATION)
set x1 [snap_up [expr {$dense_width + $channel}] $site_width]
set x2 [snap_up [expr {$x1 + $dense_width}] $site_width]
set x3 [snap_up [expr {$x2 + $dense_width + $channel}] $site_width]
set core_width [snap_up [expr {$x3 + $dense_width}] $site_width]
set core_height [snap_up [expr {$instance_area / $utilization / $core_width}] $row_height]
set dense_y [snap_down [expr {$core_height - $dense_height}] $row_height]
set bstore_y [snap_down [expr {$dense_y - $channel - $bstore_height}] $row_height]
if {$bstore_y < $channel} {
  error "lane_floorplan: no room south of the B store (core height $core_height um)"
}

# Four rows of margin round the core
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Macro rows with the M4 pins on M4 tracks
# The kit's pins stand on a 48 nm grid, and we lower each macro by whole rows
# until they meet the tracks, because the router reaches off-track pins badly.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch

proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

proc on_track {y master} {
  global dbu margin row_height track_origin track_pitch
  for {set step 0} {$step < 16} {incr step} {
    set lowered [expr {$y - $step * $row_height}]
    set pin [expr {round(($margin + $lowered) * $dbu) + [pin_centre $master]}]
    if {($pin - $track_origin) % $track_pitch == 0} {
      return $lowered
    }
  }
  error "lane_floorplan: no row puts the pins of [$master getName] on M4 tracks"
}

set dense_y [on_track $dense_y $dense_master]
set bstore_y [on_track $bstore_y $bstore_master]

# Macro placement
# The kit's macros have every signal pin on the west edge (M4), so MY turns
# that edge to the east.
set places [list \
  [list [lindex $dense 0] 0 $dense_y MY] \
  [list [lindex $dense 1] $x1 $dense_y R0] \
  [list [lindex $dense 2] $x2 $dense_y MY] \
  [list [lindex $dense 3] $x3 $dense_y R0] \
  [list $bstore 0 $bstore_y MY]]
foreach place $places {
  lassign $place inst x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Rows stop at the macros
cut_rows -halo_width_x [expr {2 * $site_width}] -halo_width_y $row_height

# Keep logic off the pin edges for the hold buffers
foreach inst [concat $dense [list $bstore]] {
  set box [$inst getBBox]
  set strip [expr {$inst eq $bstore ? $bstore_strip : $dense_strip}]
  set strip_dbu [expr {round($strip * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_dbu}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $strip_dbu}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set blockage [odb::dbBlockage_create $block {*}$region]
  $blockage setSoft
}

# Legal macros
set core [$block getCoreArea]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set macros [concat $dense [list $bstore]]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "lane_floorplan: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0 || ([$box yMin] - [$core yMin]) % $row_dbu != 0} {
    error "lane_floorplan: $name is off the placement grid"
  }
  if {([$box yMin] + [pin_centre [$inst getMaster]] - $track_origin) % $track_pitch != 0} {
    error "lane_floorplan: the pins of $name are off the M4 tracks"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      error "lane_floorplan: $name overlaps [$other getName]"
    }
  }
}

# Figures
set core_area [expr {$core_width * $core_height}]
puts [format "lane_floorplan: instance area %.1f um2, %d std cells, 5 macros" $instance_area [expr {[llength [$block getInsts]] - 5}]]
puts [format "lane_floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" $core_width $core_height $core_area $die_width $die_height]
puts [format "lane_floorplan: utilization %.1f%%" [expr {100 * $instance_area / $core_area}]]
puts [format "lane_floorplan: pair channel %.2f um, hold strips %.2f um (dense) and %.2f um (B store)" $channel $dense_strip $bstore_strip]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "lane_floorplan: %-40s %-16s %4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $lane_dir/2_floorplan.odb
