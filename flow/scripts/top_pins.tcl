# Top pins: the wide interfaces on the south edge in the tensor engine's order, the rest on the west edge
set top_dir $::env(TOP_DIR)
read_db $top_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# South order from scripts/pin_order.tcl
set order_channel [open $top_dir/pin_order.txt]
set south [split [string trim [read $order_channel]] \n]
close $order_channel

# West order from south to north
# The NoC clock, reset and chain sit lowest, towards the AXI4 logic in the south of the band.
# The core clock and reset follow, then the scan pairs of chains 0 to 18.
set west [list noc_rst_n noc_clk {scan_in[19]} {scan_out[19]} clk rst_n scan_en]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every signal port is placed once, on its own side
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set placed [concat $south $west]
set missing [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
set unknown [lmap name $placed {expr {$name in $ports ? [continue] : $name}}]
set misplaced [lmap name $south {expr {[regexp {^(fib|te|m_axi)_} $name] ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown] || [llength $misplaced] || [llength [lsort -unique $placed]] != [llength $placed]} {
  error "top_pins: pin order and ports differ (not placed: $missing) (no such port: $unknown) (not south: $misplaced)"
}

proc track_grid {layer axis} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  return [list [lindex $pattern 0] [lindex $pattern 2] [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]]
}

proc on_track {position origin pitch} {
  global dbu
  return [expr {($origin + round(($position - $origin) / double($pitch)) * $pitch) / double($dbu)}]
}

set die [$block getDieArea]
set pin_length 0.192

# South edge
# The pins spread evenly over the edge, less a micron at each corner, so each register of the
# tensor-engine port can sit under its own pin. They take M5, the vertical layer nearest the cells.
lassign [track_grid M5 x] origin pitch width
set corner [expr {round(1.0 * $dbu)}]
set south_pitch [expr {([$die dx] - 2 * $corner) / double([llength $south])}]
set index 0
foreach name $south {
  set x [on_track [expr {[$die xMin] + $corner + ($index + 0.5) * $south_pitch}] $origin $pitch]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length] -placed_status
  incr index
}

# West edge
# The pins spread over the band under the lanes, on M4.
lassign [track_grid M4 y] origin pitch width
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssu_lane"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set west_pitch [expr {($band_top - [$die yMin]) / double([llength $west] + 1)}]
set index 1
foreach name $west {
  set y [on_track [expr {[$die yMin] + $index * $west_pitch}] $origin $pitch]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $width] -placed_status
  incr index
}

# Figures
puts [format "top_pins: %d pins on the south edge, pitch %.3f um on M5" [llength $south] [expr {$south_pitch / $dbu}]]
foreach name [list {te_valid[0]} {te_data[559]} fib_valid {fib_data[255]} {m_axi_araddr[0]} m_axi_rready {te_data[80]} {te_data[639]}] {
  set box [[$block findBTerm $name] getBBox]
  puts [format "top_pins:   %-18s x = %8.3f um" $name [expr {[$box xCenter] / double($dbu)}]]
}
puts [format "top_pins: %d pins on the west edge, pitch %.3f um on M4, south to north" [llength $west] [expr {$west_pitch / $dbu}]]
foreach name $west {
  set box [[$block findBTerm $name] getBBox]
  puts [format "top_pins:   %-18s y = %8.3f um" $name [expr {[$box yCenter] / double($dbu)}]]
}

write_db $top_dir/3_pins.odb
