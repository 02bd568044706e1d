# Top clock trees, lane clock branch, timing repair at both corners, legalization
set top_dir $::env(TOP_DIR)
read_db $top_dir/5_place.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

# Slow and fast corners
# The register files have a typical view only, read into both corners. The lanes come with a view per corner.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

tee -variable sdc_log [list read_sdc $::env(TOP_SDC)]
if {[regexp -line {^.*not found.*$} $sdc_log unmatched]} {
  error "top_cts: constraint matches nothing: $unmatched"
}

source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_limit 32000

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

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Mean of the early and late rise arrival of clk at a pin, at one corner
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk" && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "top_cts: no clk arrival at $pin_name at the $corner corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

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

proc new_clock_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Macro clock pins off the tree
# The tree builder would put the lanes and register files on a macro tree of their own, clocked well
# ahead of the registers. The register files go on the register tree afterwards, and the lanes on a
# branch of their own from the port.
set clock_port_net [[$block findBTerm clk] getNet]
set lane_clocks {}
set regfile_clocks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  switch $master_name {
    ssu_lane {set pins {clk}}
    fakeregfile_128x64 {set pins {wclk rclk}}
    default {continue}
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_port_net} {
      error "top_cts: [$inst getName]/$pin is not on the clk port"
    }
    $iterm disconnect
    if {$master_name eq "ssu_lane"} {
      lappend lane_clocks $iterm
    } else {
      lappend regfile_clocks $iterm
    }
  }
}
set lane_clocks [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lane_clocks]

# Register trees
# Dummy loads are off because the builder picks them from Liberty cells that have no LEF here (CTS-0118).
# Leaves are kept small. The output registers stand in a 450 um row under their pins, and a leaf
# of 150 um there needed two repeaters and reached its last register 180 ps late, which the output
# queues' gate enables lost (record r14). Leaves of 60 registers within 60 um then gave up to
# 116 ps of clock slew at the typical corner, against 60 ps (record r15), so a leaf now takes at
# most 30 registers within 40 um.
set cells_placed [count_cells $block]
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 200 \
  -repair_clock_nets -dont_use_dummy_load
set cells_tree [count_cells $block]
puts [format "top_cts: register trees built in %d s" [expr {[clock seconds] - $start}]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
  set register_mean($corner) [mean_clock_arrival clk $corner]
}

# Register files on the register tree
# Each register file gets one buffer at its clock pins (a BUFx4 there gave 83 ps of slew at the
# typical corner), fed from the clk tree net (ahead of the clock
# gates or on the free registers' tree) whose arrival comes nearest the register mean, among those
# driven within 60 um. A first pick with a guessed buffer delay gives the real one for the second.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [tree_root $output] ne $clock_port_net} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend tree_nets [list $output $x $y [clock_arrival [$inst getName]/Y slow]]
}

proc nearest_arrival {pin_x pin_y delay} {
  global tree_nets register_mean
  set best ""
  set best_error 0
  foreach candidate $tree_nets {
    lassign $candidate net x y arrival
    if {abs($x - $pin_x) + abs($y - $pin_y) > [um 60]} {
      continue
    }
    set error [expr {abs($arrival + $delay - $register_mean(slow))}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

foreach inst [lsort -unique [lmap iterm $regfile_clocks {$iterm getInst}]] {
  set pins [lmap iterm $regfile_clocks {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set suffix [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  # The buffer stands 3 um outside the pin edge. Placed on the pins, it was legalized into
  # the pin column and the router found no way into five of the pins (DRT-0255).
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set buffer_x [expr {[$box xMax] / double($dbu) + 3.0}]
  } else {
    set buffer_x [expr {[$box xMin] / double($dbu) - 3.0}]
  }
  set buffer [new_clock_buffer BUFx8_ASAP7_75t_L clkbuf_regfile_$suffix $buffer_x [expr {$pin_y / double($dbu)}]]
  set net [new_clock_net clknet_regfile_$suffix]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set pin_name "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"
  set delay 30.0
  foreach pass {guess measured} {
    set source [nearest_arrival $pin_x $pin_y $delay]
    if {$source eq ""} {
      error "top_cts: no clk tree net within 60 um of [$inst getName]"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $source 0]
    estimate_parasitics -placement
    set delay [expr {[clock_arrival $pin_name slow] - [lindex $source 3]}]
  }
  puts [format "top_cts: %s from %s at %.1f ps (slow), register mean %.1f ps" [$inst getName] [[lindex $source 0] getName] \
    [clock_arrival $pin_name slow] $register_mean(slow)]
}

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

# Scan chains in tree order
# The chains were stitched by location before the tree existed, so neighbours on a chain often sit
# on different gated branches, and each such step is a hold miss once the branches' skew and derated
# latency count. Each chain of the top keeps its ends and its flops, and is stitched again leaf by
# leaf: the leaves in the order the chain first reached them, and the flops of a leaf by nearest
# neighbour. A flop whose QN also feeds the next flop's D (a synchronizer's first stage) stays right
# ahead of it. Buffers that served only the old scan steps are removed, and electrical repair
# buffers the new steps where they are long.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_input {net} {
  set pending [list $net]
  set buffers {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        return [list $iterm $buffers]
      }
      if {[is_buffer $inst] && ![string match output* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $buffers]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set restitched {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {![is_buffer $port_buffer]} {
    continue
  }
  set start_net [[$port_buffer findITerm Y] getNet]
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]

  # Walk the chain
  set flops {}
  set scan_buffers {}
  set net $start_net
  while {1} {
    lassign [scan_input $net] si buffers
    lappend scan_buffers {*}$buffers
    if {$si eq ""} {
      break
    }
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {![llength $flops]} {
    continue
  }

  # Units and leaves
  set units {}
  foreach flop $flops {
    set previous [lindex $units end end]
    if {$previous ne "" && [lsearch -exact [lmap iterm [[[$previous findITerm QN] getNet] getITerms] {
          expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}}] $flop] >= 0} {
      lset units end [concat [lindex $units end] [list $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }

  set order {}
  set last [lindex $flops 0]
  dict for {leaf members} $leaves {
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach unit $members {
        set gap [distance $last [lindex $unit 0]]
        if {$best_distance < 0 || $gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
        incr index
      }
      set unit [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order {*}$unit
      set last [lindex $unit end]
    }
  }

  # Stitch again
  set length_before 0
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      incr length_before [distance $previous $flop]
    }
    set previous $flop
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set net $start_net
  set length_after 0
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      incr length_after [distance $previous $flop]
    }
    set previous $flop
  }
  [$out_buffer findITerm A] connect $net

  # Buffers left without loads
  set removed 0
  foreach inst [lreverse $scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  lappend restitched $chain [list [llength $flops] [dict size $leaves] $removed $length_before $length_after $start_net $out_buffer]
}

# Trace each chain again from its scan input to its output buffer
dict for {chain figures} $restitched {
  lassign $figures count leaf_count removed length_before length_after start_net out_buffer
  set net $start_net
  set traced 0
  while {1} {
    set si [lindex [scan_input $net] 0]
    if {$si eq ""} {
      break
    }
    incr traced
    set net [[[$si getInst] findITerm QN] getNet]
  }
  if {$traced != $count || $net ne [[$out_buffer findITerm A] getNet]} {
    error "top_cts: chain $chain traced $traced of $count flops after restitching"
  }
  puts [format "top_cts: chain %d, %d flops in %d leaf groups, %d scan buffers removed, scan wire %.0f um before and %.0f um after" \
    $chain $count $leaf_count $removed [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
}

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Lane views and the lane tree
# A view written from a lane without its tree has no insertion delay, so we add the difference
# between the lane's measured insertion and the view's own clock tree path to the net into each
# lane clk pin, per corner. Sign-off reads the lane's finished views and needs none of this.
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
      error "top_cts: no ${kind}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set view_files(slow) [lsearch -inline $::env(TOP_LIBS) *ssu_lane_*.lib]
set view_files(fast) [lsearch -inline $::env(TOP_FAST_LIBS) *ssu_lane_*.lib]
set lane_latency [open $top_dir/6_lane_latency.tcl w]
foreach corner {slow fast} {
  set view_tree($corner) [view_insertion $view_files($corner)]
  set added($corner) [expr {$lane_insertion($corner) - $view_tree($corner)}]
  foreach iterm $lane_clocks {
    set lane [[$iterm getInst] getName]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set wire [expr {[clock_arrival $lane/clk $corner] - [clock_arrival [$driver getName]/Y $corner]}]
    puts $lane_latency [format "set_assigned_delay -net -scene %s -from \[get_pins %s/Y\] -to \[get_pins %s/clk\] %.1f" \
      $corner [$driver getName] $lane [expr {$wire + $added($corner)}]]
  }
}
close $lane_latency

# Figures after the tree, before repair
estimate_parasitics -placement
foreach corner {slow fast} {
  set register_mean($corner) [mean_clock_arrival clk $corner]
  set sum 0.0
  foreach iterm $lane_clocks {
    set arrival [clock_arrival [[$iterm getInst] getName]/clk $corner]
    set sum [expr {$sum + $arrival}]
    puts [format "top_cts: %s/clk at %.1f ps (%s)" [[$iterm getInst] getName] $arrival $corner]
  }
  set lane_mean($corner) [expr {$sum / [llength $lane_clocks]}]
  puts [format "top_cts: %s corner, lane pins %.1f ps, register mean %.1f ps, difference %.1f ps against a lane insertion of %.1f ps" \
    $corner $lane_mean($corner) $register_mean($corner) [expr {$register_mean($corner) - $lane_mean($corner)}] $lane_insertion($corner)]
  puts [format "top_cts: %s corner, lane view clock tree %.1f ps, %.1f ps added on the lane clk nets" \
    $corner $view_tree($corner) $added($corner)]
}
source $top_dir/6_lane_latency.tcl

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "top_cts: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $stage \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_slack "after the tree"

# Electrical repair
# The tree moves the clock gates' enable checks, and some gate clones lie far from their enable drivers.
repair_design
estimate_parasitics -placement
set cells_design [count_cells $block]
report_slack "after electrical repair"

# Hold by delay cells in place of existing buffers
# Most hold misses come in through a single buffer: each fiber and AXI4 input reaches its registers
# (eight FIFO entries for every read data bit) through its port buffer. A delay cell in the buffer's
# place fixes them all without adding a cell, as long as setup keeps its margin at the slow corner.
# The delay cells are barred from synthesis and placement (*xp*) and are freed for hold alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set delay_steps {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set step [lsearch -exact $delay_steps [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $delay_steps] - 1} {
      continue
    }
    set output [sta::find_pin [$inst getName]/Y]
    if {[get_property $output slack_min] >= 0 || [get_property $output slack_max] < 120} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $delay_steps [expr {$step + 1}]]]
    incr changed
  }
  if {!$changed} {
    break
  }
  incr swapped $changed
  estimate_parasitics -placement
}
puts "top_cts: $swapped buffer steps towards delay cells for hold"
report_slack "after the delay cells"

# Setup, then hold
# Hold repair gets what is left of the cell limit, less 60 cells for a last electrical repair.
# Clones of the output-queue gates landed far from their enable logic, as at placement.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -verbose
set cells_setup [count_cells $block]
report_slack "after setup repair"

# Scan enable is set free for hold repair alone, so that it also sees the shift paths. Electrical
# repair must not see it free, or it buffers the enable's 11,000 loads.
unset_case_analysis [get_ports scan_en]
set hold_budget [expr {$cell_limit - 60 - $cells_setup}]
set hold_percent [expr {max(0.0, 100.0 * $hold_budget / [llength [$block getInsts]])}]
puts [format "top_cts: hold repair capped at %d buffers (%.2f%% of the instances)" $hold_budget $hold_percent]
if {$hold_budget > 0} {
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "top_cts: hold repair stopped at its buffer cap"
  }
}
set cells_hold [count_cells $block]
report_slack "after hold repair"

# Setup repair takes out buffers, and some long wires it leaves break the slew limit.
set_case_analysis 0 [get_ports scan_en]
repair_design
set cells_final [count_cells $block]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
puts [format "top_cts: %d cells placed, %d after the register trees, %d after the lane branch, %d after electrical repair, %d after setup repair, %d after hold repair, %d after the last electrical repair (limit %d)" \
  $cells_placed $cells_tree $cells_branch $cells_design $cells_setup $cells_hold $cells_final $cell_limit]
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  puts [format "top_cts: mean clock insertion %.1f ps for clk and %.1f ps for noc_clk at the %s corner" \
    [mean_clock_arrival clk $corner] [mean_clock_arrival noc_clk $corner] $corner]
}
report_slack "final"
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "top_cts: %d hold endpoints below zero at the %s corner" [llength $ends] $corner]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

write_db $top_dir/6_cts.odb
