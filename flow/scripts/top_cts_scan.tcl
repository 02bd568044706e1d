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
