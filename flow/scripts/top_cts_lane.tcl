# Lane clock branch
# A lane register sees the clock one lane insertion delay after the lane's clk pin, so each pin must
# be that much ahead of the top's register mean. The branch leaves the port on a trunk of its own and
# splits twice, to the middle of each lane pair and then to the four pins, so every lane sees the same
# stages and lengths.
set insertion_file [open $::env(LANE_INSERTION_FILE)]
foreach {corner value} [read $insertion_file] {
  set lane_insertion($corner) $value
}
close $insertion_file

set lane_pins {}
foreach iterm $lane_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend lane_pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set pin_y [lindex $lane_pins 0 1]
set split_y [expr {$pin_y - 12.0}]
set west_pair_x [expr {([lindex $lane_pins 0 0] + [lindex $lane_pins 1 0]) / 2}]
set east_pair_x [expr {([lindex $lane_pins 2 0] + [lindex $lane_pins 3 0]) / 2}]
set center_x [expr {($west_pair_x + $east_pair_x) / 2}]

set center [new_clock_buffer BUFx12_ASAP7_75t_L clkbuf_lane_center $center_x $split_y]
set center_net [new_clock_net clknet_lane_center]
[$center findITerm Y] connect $center_net
foreach pair {0 1} pair_x [list $west_pair_x $east_pair_x] {
  set buffer [new_clock_buffer BUFx12_ASAP7_75t_L clkbuf_lane_pair_$pair $pair_x $split_y]
  [$buffer findITerm A] connect $center_net
  set net [new_clock_net clknet_lane_pair_$pair]
  [$buffer findITerm Y] connect $net
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign [lindex $lane_pins $lane] x y
    set driver [new_clock_buffer BUFx24_ASAP7_75t_L clkbuf_lane_$lane [expr {$x - 1.0}] [expr {$y - 1.5}]]
    [$driver findITerm A] connect $net
    set lane_net [new_clock_net clknet_lane_$lane]
    [$driver findITerm Y] connect $lane_net
    [lindex $lane_clocks $lane] connect $lane_net
  }
}

# Trunk and delay chains
# The lane trunk runs from the port north along the west edge, then east to the split, with its
# buffers evenly spaced. Where the lanes come out too late even on the shortest trunk, a chain of
# buffers at the port delays the register trees instead. Each buffer is worth 20 to 45 ps at the
# slow corner.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set rise [expr {$split_y - $port_y}]
set trunk_length [expr {$rise + $center_x - $port_x}]
set register_roots [$clock_port_net getITerms]

proc build_chains {trunk_count delay_count} {
  global block port_x port_y rise trunk_length clock_port_net center register_roots
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(lane_trunk|core_delay)_} [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^clknet_(lane_trunk|core_delay)_} [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }

  [$center findITerm A] disconnect
  set previous $clock_port_net
  for {set index 0} {$index < $trunk_count} {incr index} {
    set distance [expr {$index * $trunk_length / $trunk_count}]
    if {$distance < $rise} {
      set x $port_x
      set y [expr {$port_y + $distance}]
    } else {
      set x [expr {$port_x + $distance - $rise}]
      set y [expr {$port_y + $rise}]
    }
    set buffer [new_clock_buffer BUFx12_ASAP7_75t_L clkbuf_lane_trunk_$index $x $y]
    [$buffer findITerm A] connect $previous
    set previous [new_clock_net clknet_lane_trunk_$index]
    [$buffer findITerm Y] connect $previous
  }
  [$center findITerm A] connect $previous

  foreach iterm $register_roots {
    $iterm disconnect
  }
  set previous $clock_port_net
  for {set index 0} {$index < $delay_count} {incr index} {
    set buffer [new_clock_buffer BUFx12_ASAP7_75t_L clkbuf_core_delay_$index [expr {$port_x + 2.0 * $index}] [expr {$port_y + 1.0}]]
    [$buffer findITerm A] connect $previous
    set previous [new_clock_net clknet_core_delay_$index]
    [$buffer findITerm Y] connect $previous
  }
  foreach iterm $register_roots {
    $iterm connect $previous
  }
}

# The register chain is common to every register, so the register mean moves by the chain's delay at
# the first register root, which is much quicker to read than the mean itself.
set root_pin "[[[lindex $register_roots 0] getInst] getName]/[[[lindex $register_roots 0] getMTerm] getName]"
foreach corner {slow fast} {
  set root_arrival($corner) [clock_arrival $root_pin $corner]
}

proc lane_offsets {} {
  global lane_clocks register_mean root_pin root_arrival
  set offsets {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach iterm $lane_clocks {
      set sum [expr {$sum + [clock_arrival [[$iterm getInst] getName]/clk $corner]}]
    }
    set mean [expr {$register_mean($corner) + [clock_arrival $root_pin $corner] - $root_arrival($corner)}]
    lappend offsets [expr {$mean - $sum / [llength $lane_clocks]}]
  }
  return $offsets
}

# We start from the shortest trunk (a buffer every 90 um) and measure what one more buffer on the
# side that closes the gap is worth. From the count that this predicts we step on until the slow
# corner passes the lane insertion, and keep the count that leaves the worse corner closest to it.
proc try_chains {trunk_count delay_count} {
  global lane_insertion tried
  build_chains $trunk_count $delay_count
  estimate_parasitics -placement
  lassign [lane_offsets] slow_offset fast_offset
  set error [expr {max(abs($slow_offset - $lane_insertion(slow)), abs($fast_offset - $lane_insertion(fast)))}]
  puts [format "top_cts: lane trunk of %d, register delay of %d buffers, lane pins %.1f ps (slow) and %.1f ps (fast) ahead of the register mean" \
    $trunk_count $delay_count $slow_offset $fast_offset]
  dict set tried [list $trunk_count $delay_count] $error
  return [expr {$slow_offset - $lane_insertion(slow)}]
}

set tried {}
set trunk_count [expr {max(2, int(ceil($trunk_length / 90.0)))}]
set gap [try_chains $trunk_count 0]
if {$gap < 0} {
  set step [expr {max(1.0, [try_chains $trunk_count 1] - $gap)}]
  set count [expr {max(1, round(-$gap / $step) - 1)}]
  while {[set gap [try_chains $trunk_count $count]] < 0 && $count < 40} {
    incr count
  }
  if {![dict exists $tried [list $trunk_count [expr {$count - 1}]]]} {
    try_chains $trunk_count [expr {$count - 1}]
  }
} elseif {$gap > 0} {
  set step [expr {max(1.0, $gap - [try_chains [expr {$trunk_count + 1}] 0])}]
  set count [expr {$trunk_count + max(1, round($gap / $step) - 1)}]
  while {[set gap [try_chains $count 0]] > 0 && $count < 40} {
    incr count
  }
  if {![dict exists $tried [list [expr {$count - 1}] 0]]} {
    try_chains [expr {$count - 1}] 0
  }
}
set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
build_chains {*}$best
set cells_branch [count_cells $block]
