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

# Clock slew
# Sign-off holds every pin of the clock trees to 60 ps of slew at the typical corner, and the
# builder's leaves reached 100 ps there (record r17). The drivers are sized for 55 ps at the slow
# corner on placement wires, which leaves room for the routed wires.
set clock_slew_limit 55.0
size_clock_drivers $clock_slew_limit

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
    set source [nearest_arrival $tree_nets $pin_x $pin_y $delay $register_mean(slow) 60]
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

# The register files' buffers load the tree, so the slew is mended again before the port registers
# are balanced.
size_clock_drivers $clock_slew_limit

# Port registers on leaves of their own
# Sign-off holds every register on a port path to 50 ps of their clock's mean arrival at each
# corner. The builder hung a few output registers in the die's south-west corner on a leaf 125 um
# from its parent, behind a buffer of its wire repair, 87 ps late (records r15 and r17). A port
# register more than 35 ps off its clock's mean at the slow corner moves to a new leaf beside it,
# fed from a buffered net of its own clock gate's tree whose arrival puts the leaf on the mean.
set port_registers [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in {clk noc_clk scan_en} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$port getIoType] eq "INPUT"} {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    } else {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] in {D SI QN Q}} {
          dict set port_registers [$inst getName] $inst
        }
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$port getIoType] eq "INPUT" ? [$other isOutputSignal] : ![$other isOutputSignal]} {
          lappend pending $other_net
        }
      }
    }
  }
}
puts "top_cts: [dict size $port_registers] registers on port paths"

proc port_register_spread {corner} {
  global port_registers
  set arrivals [dict create]
  dict for {name inst} $port_registers {
    set net [[$inst findITerm CLK] getNet]
    set clock [clock_source $net]
    if {$clock eq ""} {
      error "top_cts: $name is on no clock port's tree"
    }
    dict lappend arrivals $clock [list $inst [clock_arrival $name/CLK $corner $clock]]
  }
  set result {}
  dict for {clock entries} $arrivals {
    set values [lmap entry $entries {lindex $entry 1}]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    puts [format "top_cts: %d port registers on %s, %.1f to %.1f ps against a mean of %.1f ps at the %s corner" \
      [llength $values] $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $corner]
    lappend result $clock $mean $entries
  }
  return $result
}

set leaf_candidates {}
foreach port {clk noc_clk} {
  foreach net [clock_tree_nets $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaf_candidates [list $net $x $y [clock_arrival [$inst getName]/Y slow $port] [tree_root $net]]
  }
}

set moved 0
set new_leaves 0
set removed_nets {}
foreach {clock mean entries} [port_register_spread slow] {
  set old_arrival [dict create]
  foreach entry $entries {
    dict set old_arrival [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set outliers [lmap entry $entries {expr {abs([lindex $entry 1] - $mean) > 1.0e9 ? [lindex $entry 0] : [continue]}}]
  while {[llength $outliers]} {
    set first [lindex $outliers 0]
    set root [tree_root [[$first findITerm CLK] getNet]]
    set group {}
    set rest {}
    foreach inst $outliers {
      if {[llength $group] < 30 && [tree_root [[$inst findITerm CLK] getNet]] eq $root && [distance $first $inst] <= [um 40]} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    set outliers $rest

    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_x [expr {$sum_x / [llength $group]}]
    set leaf_y [expr {$sum_y / [llength $group]}]
    set candidates [lmap candidate $leaf_candidates {
      expr {[lindex $candidate 4] eq $root && [lindex $candidate 0] ni $removed_nets ? $candidate : [continue]}
    }]
    if {![llength $candidates] && [$root getFirstOutput] ne "NULL"} {
      set gate [[$root getFirstOutput] getInst]
      lassign [$gate getLocation] x y
      set candidates [list [list $root $x $y [clock_arrival [$gate getName]/GCLK slow $clock] $root]]
    }
    set suffix [regsub -all {[^A-Za-z0-9]+} [$first getName] _]
    set buffer [new_clock_buffer BUFx6f_ASAP7_75t_L clkbuf_port_$suffix [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
    set leaf_net [new_clock_net clknet_port_$suffix]
    [$buffer findITerm Y] connect $leaf_net
    set old_nets {}
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      lappend old_nets [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    set pin_name "[$first getName]/CLK"
    set delay 25.0
    foreach pass {guess measured} {
      set early [lmap candidate $candidates {expr {[lindex $candidate 3] + $delay <= $mean + 10.0 ? $candidate : [continue]}}]
      set source [nearest_arrival $early $leaf_x $leaf_y $delay $mean 80]
      if {$source eq ""} {
        set source [nearest_arrival $candidates $leaf_x $leaf_y $delay $mean 80]
      }
      if {$source eq ""} {
        error "top_cts: no tree net of [$first getName]'s clock gate within 80 um"
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $source 0]
      estimate_parasitics -placement
      set delay [expr {[clock_arrival $pin_name slow $clock] - [lindex $source 3]}]
    }

    # Where the nearest tree nets come too early, buffers in front of the leaf delay it.
    set padding 0
    set pads {}
    while {[clock_arrival $pin_name slow $clock] < $mean - 10.0 && $padding < 6} {
      set input_net [[$buffer findITerm A] getNet]
      set pad [new_clock_buffer BUFx4_ASAP7_75t_L clkbuf_port_${suffix}_pad_$padding [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu) + 0.27 * ($padding + 1)}]]
      set pad_net [new_clock_net clknet_port_${suffix}_pad_$padding]
      [$buffer findITerm A] disconnect
      [$pad findITerm A] connect $input_net
      [$pad findITerm Y] connect $pad_net
      [$buffer findITerm A] connect $pad_net
      lappend pads $pad $pad_net
      estimate_parasitics -placement
      incr padding
    }

    # A new leaf that does not bring its registers at least 5 ps nearer the mean is taken out again.
    set before_error [expr {abs([dict get $old_arrival [$first getName]] - $mean)}]
    set after_error [expr {abs([clock_arrival $pin_name slow $clock] - $mean)}]
    if {$after_error > $before_error - 5.0} {
      foreach inst $group old_net $old_nets {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $old_net
      }
      foreach {pad pad_net} $pads {
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
      estimate_parasitics -placement
      puts [format "top_cts: %d port registers from %s kept on their leaf at %.1f ps (slow), mean %.1f ps" \
        [llength $group] [$first getName] [dict get $old_arrival [$first getName]] $mean]
      continue
    }

    # A leaf whose registers all moved goes with its buffer, and so do the buffers above it that
    # then drive nothing.
    foreach net [lsort -unique $old_nets] {
      while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
        set old_buffer [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$old_buffer getMaster] getName]]} {
          break
        }
        set input_net [[$old_buffer findITerm A] getNet]
        odb::dbInst_destroy $old_buffer
        lappend removed_nets $net
        odb::dbNet_destroy $net
        set net $input_net
      }
    }
    puts [format "top_cts: %d port registers from %s on a new leaf from %s behind %d more buffers at %.1f ps (slow), mean %.1f ps" \
      [llength $group] [$first getName] [[lindex $source 0] getName] $padding [clock_arrival $pin_name slow $clock] $mean]
    incr moved [llength $group]
    incr new_leaves
  }
}
puts "top_cts: $moved port registers on $new_leaves new leaves"
foreach corner {slow fast} {
  port_register_spread $corner
}
set cells_port_leaves [count_cells $block]
