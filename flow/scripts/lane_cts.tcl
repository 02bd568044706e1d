# Lane clock tree, timing repair at both corners, legalization
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/5_place.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

# Slow and fast corners
# The SRAMs have a typical view only, and it is read into both corners.
define_corners slow fast
foreach lib $::env(LANE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner fast $lib
}

tee -variable sdc_log [list read_sdc $::env(LANE_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "lane_cts: constraint matches nothing: $unmatched"
}

source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3}
set_wire_rc -clock -layer M5

set_dont_use $::env(LANE_DONT_USE)
set layers $::env(LANE_MIN_LAYER)-$::env(LANE_MAX_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(LANE_MAX_LAYER)
set_global_routing_layer_adjustment $layers 0.25

set block [ord::get_db_block]

proc count_cells {block} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
  }
  return $cells
}

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of its own, with an arrival we do not
# choose. We take their clock pins off here and give each a chain of its own
# once the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# Clock tree
# Dummy loads are off because the builder picks them from Liberty cells
# that have no LEF in the database (CTS-0118).
set cells_before [count_cells $block]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set cells_tree [count_cells $block]

proc rise_arrival {pin} {
  sta::worst_slack_cmd max
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks from the root
# Each SRAM gets a buffer chain of its own from the clock port, so that it is
# clocked a fixed time ahead of the registers. The macros ask for 50 ps of
# hold on every input, and an early clock meets it without delay cells. Their
# address paths have 45 ps or more of setup slack after the tree, which is
# what the early clock costs them. Tapping the register tree near a macro
# instead loaded a high branch with 80 um of wire and made 500 flops late.
set sram_early 40.0
set register_mean [mean_clock_arrival clk slow]
set sram_target [expr {$register_mean - $sram_early}]
set root_net [$block findNet clk]
set port_box [[lindex [$root_net getBTerms] 0] getBBox]
set root_x [$port_box xCenter]
set root_y [expr {[$port_box yMax] + round(2 * $dbu)}]
set clock_buffer BUFx12_ASAP7_75t_L

foreach iterm $sram_clocks {
  set sram [[$iterm getInst] getName]
  set suffix [regsub -all {[^A-Za-z0-9]+} $sram _]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set chain {}
  set source $root_net
  while {1} {
    set index [llength $chain]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram_${suffix}_$index]
    set net [odb::dbNet_create $block clknet_sram_${suffix}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend chain $buffer
    set source $net

    # buffers spread evenly along the L from the port to the pin
    set count [llength $chain]
    for {set step 0} {$step < $count} {incr step} {
      set fraction [expr {($step + 1.0) / $count}]
      set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
      set along [expr {$fraction * $length}]
      set rise [expr {abs($pin_y - $root_y)}]
      if {$along <= $rise} {
        set x $root_x
        set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $along}]
      } else {
        set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $rise)}]
        set y $pin_y
      }
      [lindex $chain $step] setLocation [expr {round($x)}] [expr {round($y)}]
      [lindex $chain $step] setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set arrival [rise_arrival [sta::find_pin $sram/clk]]
    if {$arrival >= $sram_target || $count >= 16} {
      break
    }
  }
  puts [format "lane_cts: %s/clk through %d buffers at %.1f ps, target %.1f ps (registers %.1f ps) at the slow corner" \
    $sram [llength $chain] $arrival $sram_target $register_mean]
}

# Scan chains in clock-leaf order
# Chains were stitched from a rough placement, so neighbours in a chain often
# hang on different leaves of the tree and every such hop needs hold buffers.
# Within each chain we keep the order of its flops but take them leaf by leaf,
# the leaves in the order in which the chain first reaches them.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list $inst $net]
    }
    if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set hops_before 0
set hops_after 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
    continue
  }
  set order {}
  set found [scan_next [$port getNet]]
  lassign $found flop head_net
  while {[llength $found]} {
    lassign $found flop
    lappend order $flop
    set found [scan_next [[$flop findITerm QN] getNet]]
  }
  set last_net [[[lindex $order end] findITerm QN] getNet]

  set leaves {}
  foreach flop $order {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set reordered [concat {*}[dict values $leaves]]

  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }

  # Restitch, the chain's ends on the same nets as before
  set tail_loads [lmap iterm [$last_net getITerms] {
    expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
  }]
  set previous_net $head_net
  foreach flop $reordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  if {$previous_net ne $last_net} {
    foreach iterm $tail_loads {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [string match scan* [[[[$iterm getInst] findITerm Y] getNet] getName]]} {
        $iterm disconnect
        $iterm connect $previous_net
      }
    }
    foreach bterm [$last_net getBTerms] {
      $bterm disconnect
      $bterm connect $previous_net
    }
  }

  set previous ""
  foreach flop $reordered {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  puts [format "lane_cts: scan chain %d, %d flops on %d leaves" $chain [llength $reordered] [dict size $leaves]]
}
puts "lane_cts: scan hops between leaves, $hops_before before and $hops_after after reordering"

# Buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
}

estimate_parasitics -placement
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
  puts [format "lane_cts: mean clock insertion %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
}
foreach corner {slow fast} {
  puts [format "lane_cts: after the tree, setup WNS %.1f ps, hold WNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $corner]
}

# Setup, then hold
# The SRAMs are clocked ahead of the registers, so their 50 ps of hold is met
# without delay cells. A margin of 20 ps put a buffer on almost every scan
# input, whose natural slack at the fast corner is 15 to 20 ps, so we keep
# 8 ps here and repair again on global-route parasitics.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set cells_setup [count_cells $block]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 11 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "lane_cts: hold repair stopped at its buffer cap"
}

# Leftover hold misses
# Each endpoint that still misses hold gets a buffer of its own per round,
# which clears the endpoints that stopped the repair.
set leftover 0
for {set round 0} {$round < 5} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  puts "lane_cts: hold round $round, [llength $pins] endpoints below zero"
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_patch_$leftover \
      -net_name hold_patch_net_$leftover -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr leftover
  }
  estimate_parasitics -placement
}
set cells_hold [count_cells $block]
puts [format "lane_cts: %d cells placed, %d after the tree, %d after setup repair, %d after hold repair (%d patch buffers)" \
  $cells_before $cells_tree $cells_setup $cells_hold $leftover]

# Legalization follows in a session of its own (lane_cts_legalize.tcl). Run at the end of this
# session, the last detailed_placement and optimize_mirroring gave one of two results from the
# same database (records r23 to r27), and always the same one in a new session (record r26).
write_db $lane_dir/6_cts_repaired.odb
