# Clock tree procedures shared by the top's tree and ECO stages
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

# Mean of the early and late rise arrival of a clock at a pin, at one corner
proc clock_arrival {pin_name corner {clock clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at $pin_name at the $corner corner"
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

# Nets of a clock's tree, from its port through buffers and clock gates
proc clock_tree_nets {port} {
  global block
  set nets {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        set output [[$iterm getInst] findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [[$iterm getInst] findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Worst slew over the loads of a net, all corners loaded
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Next drive strength of a clock buffer or gate in the same flavour, or "" at the largest
proc next_clock_size {master} {
  if {![regexp {^(BUF|ICG)x([0-9a-z]+)_ASAP7_75t_([LR])$} $master -> family drive flavour]} {
    return ""
  }
  set drives [expr {$family eq "BUF" ? {2 3 4 4f 5 6f 8 10 12 12f 16f 24} : {1 2 3 4 5}}]
  set step [lsearch -exact $drives $drive]
  if {$step < 0 || $step == [llength $drives] - 1} {
    return ""
  }
  return "${family}x[lindex $drives [expr {$step + 1}]]_ASAP7_75t_$flavour"
}

# Half-perimeter of a net's pins, in um
proc net_span {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Split a buffer's loads in two along the net's longer side, the second half on a copy of the
# buffer fed from the same net, each buffer at the middle of its loads
proc split_clock_net {net} {
  global block
  set driver [[$net getFirstOutput] getInst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set points [lmap iterm $loads {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set count 0
  while {[$block findInst "[$driver getName]_split_$count"] ne "NULL"} {
    incr count
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$count"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$count"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point [lrange $points $half end] {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $copy_net
  }
  foreach inst [list $driver $copy] part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $inst setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
}

# Clock slew by driver size and net splits
# Every clock net whose worst load slew is over the limit is mended, and the rounds go on until
# none is over or none can be mended. A buffer's net longer than 80 um is split, since its own wire
# sets the slew there. Any other net gets the next size of its driver, and a buffer already at its
# largest size has its net split. Nets whose names match keep are only reported. Returns the nets
# left over the limit.
proc size_clock_drivers {limit {keep ""}} {
  global block
  set resized 0
  set splits 0
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set left {}
    foreach port {clk noc_clk} {
      foreach net [clock_tree_nets $port] {
        set slew [worst_load_slew $net]
        if {$slew <= $limit} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ($keep ne "" && [regexp $keep [$net getName]])} {
          lappend left [list [$net getName] $slew]
          continue
        }
        set master [[$driver getInst] getMaster]
        set bigger [next_clock_size [$master getName]]
        set splittable [expr {[string match BUF* [$master getName]] && [llength [$net getITerms]] > 2}]
        if {$splittable && ($bigger eq "" || [net_span $net] > 80.0)} {
          split_clock_net $net
          incr splits
        } elseif {$bigger ne ""} {
          [$driver getInst] swapMaster [[ord::get_db] findMaster $bigger]
          incr resized
        } else {
          lappend left [list [$net getName] $slew]
          continue
        }
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -placement
  puts [format "clock slew: %d driver steps, %d net splits, %d nets left over %.0f ps" $resized $splits [llength $left] $limit]
  foreach entry [lrange [lsort -real -decreasing -index 1 $left] 0 9] {
    puts [format "clock slew: %s %.1f ps" {*}$entry]
  }
  return $left
}

# Tree net nearest a target arrival, within reach of a point
proc nearest_arrival {candidates pin_x pin_y delay target reach} {
  set best ""
  set best_error 0
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    if {abs($x - $pin_x) + abs($y - $pin_y) > [um $reach]} {
      continue
    }
    set error [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# Clock port that a tree net comes from, through buffers and clock gates
proc clock_source {net} {
  while {1} {
    set net [tree_root $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
