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

# By name, since an order of object handles follows their memory addresses and changed from run to
# run (record r28)
set regfiles [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap iterm $regfile_clocks {$iterm getInst}]]
foreach inst $regfiles {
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

# Gated groups on the register mean
# The builder balances each clock gate's subtree against the registers without a gate only
# roughly. After routing, the registers of one gate arrived within 10 ps of each other, but the
# groups spread from 70 ps before the register mean (the output-queue gates and their clones) to
# 80 ps after it (the trunk's B-word gates behind the builder's delay buffers), and placement wires
# showed the same offsets (record r21). So every group is moved onto the register mean, and the
# registers without a gate count in groups by leaf buffer.

# Clock input and output pins of a gate or buffer
proc clock_pins {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK GCLK} : {A Y}}]
}

proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm [lindex [clock_pins $gate] 1]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend registers [$inst getName]/CLK
      }
    }
  }
  return $registers
}

proc group_mean {registers corner} {
  set step [expr {max(1, [llength $registers] / 8)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [lindex $registers $index] $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A gate's chain runs from its source net to its clock pin, one buffer every 2 um towards the gate.
# The chain's cells are kept by gate, since names of one gate's chain can start with another's.
set chain_cells [dict create]
proc hang_gate {gate source count} {
  global block chain_cells
  set name [$gate getName]
  if {[dict exists $chain_cells $name]} {
    foreach inst_name [dict get $chain_cells $name] {
      set inst [$block findInst $inst_name]
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  set clock_pin [$gate findITerm [lindex [clock_pins $gate] 0]]
  $clock_pin disconnect
  lassign [$gate getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set previous $source
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [new_clock_buffer BUFx2_ASAP7_75t_L clkbuf_balance_${suffix}_step$index \
      [expr {$x / double($dbu) - 2.0 * ($count - $index)}] [expr {$y / double($dbu)}]]
    [$buffer findITerm A] connect $previous
    set previous [new_clock_net clknet_balance_${suffix}_step$index]
    [$buffer findITerm Y] connect $previous
    lappend cells [$buffer getName]
  }
  $clock_pin connect $previous
  dict set chain_cells $name $cells
}

# Buffers left without loads once their gates hang elsewhere
proc remove_idle_clock_buffers {} {
  global block
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
  return $removed
}

# The registers without a gate come in groups too, one for each leaf buffer that drives
# registers alone, and their chains go in front of the leaf.
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
    lappend gates [list $inst [gate_registers $inst]]
    continue
  }
  if {![string match BUF* $master] || [set output [[$inst findITerm Y] getNet]] eq "NULL" || [tree_root $output] ne $clock_port_net} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [[[$iterm getInst] getMaster] getName]}}]
  if {[llength $loads] && [llength [lsearch -all -inline -regexp $loads {^(SDF|DFF)}]] == [llength $loads]} {
    lappend gates [list $inst [gate_registers $inst]]
  }
}

# An early gate gets buffers in front of its CLK pin. A late gate is moved ahead of the builder's
# delay buffers in front of it, one at a time while that brings it nearer and the new net's
# driver stands within 60 um. Gates hung on nets higher in the tree made them too slow, and the
# slew repair then split them up to the port, which moved the register mean by 170 ps in a trial
# (record r21).
set balance_tolerance 10.0
set buffer_step 15.0
set chain_length [dict create]
estimate_parasitics -placement
for {set pass 0} {$pass < 6} {incr pass} {
  set target [mean_clock_arrival clk slow]
  set moved 0
  set worst 0.0
  foreach entry $gates {
    lassign $entry gate registers
    set name [$gate getName]
    set offset [expr {$target - [group_mean $registers slow]}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $balance_tolerance} {
      continue
    }
    set length [expr {[dict exists $chain_length $name] ? [dict get $chain_length $name] : 0}]
    set source [[$gate findITerm [lindex [clock_pins $gate] 0]] getNet]
    for {set index 0} {$index < $length} {incr index} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$offset > 0 || $length > 0} {
      set count [expr {max(0, $length + round($offset / $buffer_step))}]
      if {$count == $length} {
        set count [expr {$length + ($offset > 0 ? 1 : -1)}]
      }
      hang_gate $gate $source $count
      dict set chain_length $name $count
      incr moved
      continue
    }
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || [distance [$parent_driver getInst] $gate] > [um 60]} {
      continue
    }
    set step [expr {[clock_arrival [[$driver getInst] getName]/Y slow] - [clock_arrival [[$driver getInst] getName]/A slow]}]
    if {$step > -$offset + $balance_tolerance} {
      continue
    }
    hang_gate $gate $parent 0
    incr moved
  }
  set removed [remove_idle_clock_buffers]
  estimate_parasitics -placement
  puts [format "top_cts: gate balance pass %d, worst group %.1f ps from the register mean of %.1f ps, %d gates hung again, %d idle buffers removed" \
    $pass $worst $target $moved $removed]
  if {!$moved} {
    break
  }
}
# The chains drive one gate each and need no slew repair. Run again here, the slew repair went on
# splitting nets that were still over its limit, up to the port's own net (record r21).
foreach corner {slow fast} {
  set register_mean($corner) [mean_clock_arrival clk $corner]
}

# Port registers
# Sign-off holds every register on a port path to 50 ps of its clock's mean arrival at each corner.
# Moving the registers far from the mean onto leaves of their own brought the slow corner's spread
# only to -27/+64 ps and cost 63 ps of setup at global route (record r19), so the builder's leaves
# stay and the spread is reported here.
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
  dict for {clock entries} $arrivals {
    set values [lmap entry $entries {lindex $entry 1}]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set mean [expr {$total / [llength $values]}]
    puts [format "top_cts: %d port registers on %s, %.1f to %.1f ps against a mean of %.1f ps at the %s corner" \
      [llength $values] $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $corner]
  }
}

foreach corner {slow fast} {
  port_register_spread $corner
}
