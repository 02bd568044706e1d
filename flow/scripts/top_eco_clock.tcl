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

# One BUFx12 ahead of the first buffer of the register delay chain
proc add_register_delay {index} {
  set block [ord::get_db_block]
  set head [$block findInst clkbuf_core_delay_0]
  set input [$head findITerm A]
  set source [$input getNet]
  lassign [$head getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_core_delay_eco_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_core_delay_eco_$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $input connect $net
  return $buffer
}

proc remove_register_delay {buffer} {
  set block [ord::get_db_block]
  set input [[$block findInst clkbuf_core_delay_0] findITerm A]
  set source [[$buffer findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $source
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

if {[[ord::get_db_block] findInst clkbuf_core_delay_0] eq "NULL"} {
  error "top_eco: the register trees have no delay chain at the port to extend"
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
