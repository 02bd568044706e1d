# Top ECO: the lane edge of the clock tree on the extracted routed wires
# The tree stage puts the lanes' clk pins one lane insertion ahead of the register mean, on
# placement estimates. Routed and extracted, the top's register trees came out 61 ps earlier than
# that estimate at the slow corner and the lane branch 29 ps later (record r22). The tree
# builder's nets carry a non-default rule that the estimates do not model; the lane branch, built
# by hand, has none. The tree stage's lane insertion (the lane's clock_insertion.txt) was also
# measured behind the SDC's BUFx2 at the lane's clk port, 52 ps more at SS than the lane's views
# hold (record r22).
# Here the lanes are timed through their views alone, as sign-off times them, and the register
# trees take whole buffers at their head, next to the port, until the lanes' clk pins lead the
# register mean by the lane's insertion without a port driver at the worse corner as closely as
# whole buffers allow. The new nets are a few microns long, so that their missing parasitics
# matter little.

# The error is negative where the lanes are late.
proc lane_edge_errors {} {
  global lane_insertion
  set errors {}
  foreach corner {slow fast} {
    set sum 0.0
    set lanes [get_cells -filter "ref_name == ssu_lane" *]
    foreach lane $lanes {
      set sum [expr {$sum + [clock_arrival [get_full_name $lane]/clk $corner]}]
    }
    set lane_mean [expr {$sum / [llength $lanes]}]
    set register_mean [mean_clock_arrival clk $corner]
    lappend errors [expr {$register_mean - $lane_mean - $lane_insertion($corner)}]
    puts [format "top_eco: %s corner, lane clk pins %.1f ps, register mean %.1f ps, lead %.1f ps against %.1f ps" \
      $corner $lane_mean $register_mean [expr {$register_mean - $lane_mean}] $lane_insertion($corner)]
  }
  return $errors
}

# The register side of the clk port's net: the head of the tree stage's delay chain, or, where
# the tree stage chose no chain, every load of the port's net but the lane trunk
proc register_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![string match clkbuf_lane_trunk_* [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  if {![llength $roots]} {
    error "top_eco: the clk port drives nothing but the lane trunk"
  }
  return $roots
}

# One BUFx12 next to the clk port, ahead of the register side
proc add_register_delay {index} {
  set block [ord::get_db_block]
  set roots [register_roots]
  set source [[lindex $roots 0] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_core_delay_eco_$index]
  $buffer setLocation [expr {[$port_box xMax] + $dbu}] [expr {[$port_box yCenter] + $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_core_delay_eco_$index]
  $net setSigType CLOCK
  foreach iterm $roots {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $roots {
    $iterm connect $net
  }
  return $buffer
}

proc remove_register_delay {buffer} {
  set block [ord::get_db_block]
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne [$buffer getName]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $source
  }
}

set insertion_file [open $::env(LANE_VIEW_INSERTION)]
foreach {corner value} [read $insertion_file] {
  set lane_insertion($corner) $value
}
close $insertion_file
foreach corner {slow fast} {
  if {![info exists lane_insertion($corner)]} {
    error "top_eco: no $corner insertion in $::env(LANE_VIEW_INSERTION)"
  }
}

lassign [lane_edge_errors] slow_error fast_error
puts [format "top_eco: lanes %.1f ps (slow) and %.1f ps (fast) off the register mean's lead" $slow_error $fast_error]
set clock_buffers 0
if {$slow_error < 0 && $fast_error < 0} {
  # What one buffer is worth, then the count that leaves the worse corner closest to its target
  set first [add_register_delay 0]
  lassign [lane_edge_errors] slow_one fast_one
  set slow_step [expr {$slow_one - $slow_error}]
  set fast_step [expr {$fast_one - $fast_error}]
  set best 0
  set best_cost [expr {max(abs($slow_error), abs($fast_error))}]
  for {set count 1} {$count <= 8} {incr count} {
    set cost [expr {max(abs($slow_error + $count * $slow_step), abs($fast_error + $count * $fast_step))}]
    if {$cost < $best_cost} {
      set best $count
      set best_cost $cost
    }
  }
  puts [format "top_eco: a register delay buffer is worth %.1f ps (slow) and %.1f ps (fast); %d added" \
    $slow_step $fast_step $best]
  if {$best == 0} {
    remove_register_delay $first
  }
  for {set index 1} {$index < $best} {incr index} {
    add_register_delay $index
  }
  set clock_buffers $best
  lassign [lane_edge_errors] slow_error fast_error
  puts [format "top_eco: lanes now %.1f ps (slow) and %.1f ps (fast) off the register mean's lead" $slow_error $fast_error]
}
