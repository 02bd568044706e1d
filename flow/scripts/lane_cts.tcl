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

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. We take
# their clock pins off here and hang them on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  set sram_clock_net [$iterm getNet]
  $iterm disconnect
}

# Clock tree
# Dummy loads are off because the builder picks them from Liberty cells
# that have no LEF in the database (CTS-0118).
set cells_before [count_cells $block]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set cells_tree [count_cells $block]

proc tree_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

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

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own at its clock pin. The free-clock leaf
# nearest to it can be 90 um off, across the gated flops, so we try the nets
# from that leaf up to the root and keep the one that puts the SRAM closest
# to the leaf's own flops at the slow corner. Each step up clocks the SRAM
# earlier, so the search stops once it is early.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {[tree_root $input] ne $sram_clock_net} {
    continue
  }
  set register ""
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[is_register_clock $load]} {
      set register $load
      break
    }
  }
  if {$register ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $inst $register]
  }
}
if {![llength $leaves]} {
  error "lane_cts: no leaf buffer found for the SRAM clocks"
}

set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y inst register
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best x y leaf register

  set sram [[$iterm getInst] getName]
  set suffix [regsub -all {[^A-Za-z0-9]+} $sram _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  estimate_parasitics -placement
  set target [rise_arrival [sta::find_pin [[$register getInst] getName]/CLK]]
  set sram_pin [sta::find_pin $sram/clk]
  set chosen ""
  set chosen_error 0
  set source [[$leaf findITerm A] getNet]
  while {1} {
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set late [expr {[rise_arrival $sram_pin] - $target}]
    if {$chosen eq "" || abs($late) < $chosen_error} {
      set chosen $source
      set chosen_error [expr {abs($late)}]
    }
    set driver [$source getFirstOutput]
    if {$late <= 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    set source [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  puts [format "lane_cts: %s/clk from %s on %s, %.1f ps off the flops of %s (%.1f um away)" $sram [$buffer getName] \
    [$chosen getName] $chosen_error [$leaf getName] [expr {$best_distance / double($dbu)}]]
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
# Sign-off times hold on extracted wires, one corner at a time, and the
# SRAM inputs already ask for about 50 ps of hold, so we leave 20 ps over.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set cells_setup [count_cells $block]
# The repair stops improving at about 2,000 buffers and then adds more
# without gain, stuck on scan inputs fed by a QN that also drives logic. We
# cap it at 11% of the cells and let it stop there (RSZ-0060).
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 11 -verbose} message]} {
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

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
puts [format "lane_cts: %d cells placed, %d after the tree, %d after setup repair, %d after hold repair (%d patch buffers)" \
  $cells_before $cells_tree $cells_setup $cells_hold $leftover]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
  puts [format "lane_cts: mean clock insertion %.1f ps at the %s corner" [mean_clock_arrival clk $corner] $corner]
}
foreach corner {slow fast} {
  puts [format "lane_cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 20 -format end

write_db $lane_dir/6_cts.odb
