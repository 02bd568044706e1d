# Lane pins: every signal on the south edge, in the order the top routes them
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bits {name width {first 0}} {
  set names {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Order from west to east
# The output rows go out by 16-bit element, 0 to 4 west of the inputs and 5 to
# 9 east of them, as the top's groups stand along its own south edge. Clock,
# reset and scan sit in the middle, where the clock tree starts.
set order {out_valid out_last out_err out_context out_credit}
for {set element 0} {$element < 5} {incr element} {
  lappend order {*}[bits out_data 16 [expr {16 * $element}]]
}
lappend order beat_valid beat_kind beat_first beat_last beat_context {*}[bits beat_word 5] beat_credit
lappend order {*}[bits beat_data 256]
lappend order clk rst_n scan_en {*}[bits scan_in 4] {*}[bits scan_out 4]
lappend order fill_valid fill_context {*}[bits fill_row 8] {*}[bits fill_data 128]
lappend order {*}[bits ctx_ready 2] {*}[bits ctx_error 2]
for {set element 5} {$element < 10} {incr element} {
  lappend order {*}[bits out_data 16 [expr {16 * $element}]]
}

# The order must name every port exactly once
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set missing [lmap name $ports {expr {$name in $order ? [continue] : $name}}]
set unknown [lmap name $order {expr {$name in $ports ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown] || [llength [lsort -unique $order]] != [llength $order]} {
  error "lane_pins: pin order and ports differ (not placed: $missing) (no such port: $unknown)"
}

# Pitch
# Neighbours alternate between M5 and M3, so pins on one layer stand two
# pitches apart, and each pin is snapped to a track of its own layer.
set die [$block getDieArea]
set corner [expr {round(1.0 * $dbu)}]
set span [expr {[$die dx] - 2 * $corner}]
set pitch [expr {$span / double([llength $order])}]
set pin_length 0.192
set layers {M5 M3}
foreach layer $layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set track_origin($layer) [lindex [$grid getGridPatternX 0] 0]
  set track_pitch($layer) [lindex [$grid getGridPatternX 0] 2]
  set pin_width($layer) [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
}

set index 0
foreach name $order {
  set layer [lindex $layers [expr {$index % 2}]]
  set x [expr {[$die xMin] + $corner + ($index + 0.5) * $pitch}]
  set track [expr {round(($x - $track_origin($layer)) / double($track_pitch($layer)))}]
  set x [expr {($track_origin($layer) + $track * $track_pitch($layer)) / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width($layer) $pin_length] -placed_status
  incr index
}

# Figures
set first [[[$block findBTerm [lindex $order 0]] getBBox] xMin]
set last [[[$block findBTerm [lindex $order end]] getBBox] xMax]
puts [format "lane_pins: %d pins on the south edge from x = %.3f to %.3f um, mean pitch %.3f um on M3 and M5" \
  [llength $order] [expr {$first / double($dbu)}] [expr {$last / double($dbu)}] [expr {$pitch / $dbu}]]
foreach name {out_data[0] out_data[79] beat_data[0] clk fill_data[127] out_data[80] out_data[159]} {
  set box [[$block findBTerm $name] getBBox]
  puts [format "lane_pins: %-16s x = %.3f um" $name [expr {[$box xCenter] / double($dbu)}]]
}

write_db $lane_dir/3_pins.odb
