# Top scan: scan flops in place of the top's plain ones, chains 16 to 19 stitched by location
set top_dir $::env(TOP_DIR)
read_db $top_dir/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of the top by clock
# Chains 0 to 15 run through the lanes and are already joined in the netlist.
set clock_chains {clk {16 17 18} noc_clk {19}}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set input [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]
    if {[$source findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$source findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# The scan flop has two more pins than the plain one, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name.
dict for {clock chains} $clock_chains {
  set flops($clock) {}
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive threshold]} {
    continue
  }
  set clock [clock_root $inst]
  if {![info exists flops($clock)]} {
    error "top_scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  lappend flops($clock) $flop
  incr swapped
}
set others [lmap inst [$block getInsts] {
  expr {[string match {DFF*} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $others]} {
  error "top_scan: flops without a scan twin: [lrange $others 0 9]"
}
global_connect

# Rough placement for the chain order
global_placement -density 0.6 -pad_left 1 -pad_right 1

# Synchronizer first stages
# Each first stage is kept out of the location order and stitched straight ahead of its own
# second stage. A chain then never ends on one, and the first stage drives nothing but its
# second stage.
set first_stages {}
foreach clock [array names flops] {
  foreach flop $flops($clock) {
    set name [$flop getName]
    if {![regsub {(sync\.)stage(\\?\[)} $name {\1q\2} partner_name]} {
      continue
    }
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL" || [clock_root $partner] ne $clock} {
      error "top_scan: no second stage in $clock for $name"
    }
    set second_stage($partner_name) $flop
    lappend first_stages $flop
  }
}

# Tensor-engine output registers
# Placement moves these into the bottom rows under their pins, so they are ordered where
# they will end up rather than where the rough placement leaves them.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match te_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
    set final_location([[$driver getInst] getName]) [list [[$bterm getBBox] xCenter] [$core yMin]]
  }
}

proc location {flop} {
  global final_location
  if {[info exists final_location([$flop getName])]} {
    return $final_location([$flop getName])
  }
  return [$flop getLocation]
}

# Chain order
# The scan pins are on the west edge, so each chain of a clock takes a horizontal strip of
# its flops. It runs east along the south half of the strip and comes back west along the
# north half, column by column, so that both of its ends lie near the pins.
set column [expr {round(5.4 * $dbu)}]
set scan_en [[$block findBTerm scan_en] getNet]

dict for {clock chains} $clock_chains {
  set located [lsort -integer -index 2 [lmap flop $flops($clock) {
    expr {$flop in $first_stages ? [continue] : [list $flop {*}[location $flop]]}
  }]]
  set per_chain [expr {int(ceil([llength $located] / double([llength $chains])))}]

  foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set strip [lrange $located [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 2]
    set east {}
    set west {}
    foreach entry $strip {
      lassign $entry flop x y
      set slice [expr {$x / $column}]
      set key [expr {$slice % 2 ? -$y : $y}]
      if {$y < $middle} {
        lappend east [list $flop $slice $key]
      } else {
        lappend west [list $flop $slice [expr {-$key}]]
      }
    }
    set east [lsort -integer -index 2 $east]
    set east [lsort -integer -index 1 $east]
    set west [lsort -integer -index 2 $west]
    set west [lsort -integer -decreasing -index 1 $west]

    set order {}
    foreach entry [concat $east $west] {
      set flop [lindex $entry 0]
      if {[info exists second_stage([$flop getName])]} {
        lappend order $second_stage([$flop getName])
      }
      lappend order $flop
    }

    # Stitch
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $previous
    }
    foreach flop $order {
      [$flop findITerm SE] connect $scan_en
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a buffer of a shared constant net. The buffer goes,
    # and the constant's driver too once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
             && [llength [$tied getITerms]] == 1 && [driver_of $tied] ne ""} {
        set driver [[driver_of $tied] getInst]
        set input [lindex [lmap iterm [$driver getITerms] {
          expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
        }] 0]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied [expr {$input eq "" ? "NULL" : $input}]
      }
    }
    $port connect $previous
    set chain_clock($chain) $clock
  }
}

# Unplace the cells again, because placement proper starts from the floorplan
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Trace
# Each chain is walked forward from scan_in[k] to scan_out[k]. Every flop on the way must
# shift on the chain's clock, and the last one must not be a synchronizer's first stage.
set traced 0
foreach chain [lsort -integer [array names chain_clock]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  set length 0
  while {"scan_out\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "top_scan: chain $chain stops at net [$net getName]"
    }
    if {[clock_root $next] ne $chain_clock($chain)} {
      error "top_scan: chain $chain passes [$next getName] of another clock"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
    if {$length > $swapped} {
      error "top_scan: chain $chain does not end"
    }
  }
  if {$last ne "" && $last in $first_stages} {
    error "top_scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr traced $length
  puts [format "top_scan: chain %d, scan_in\[%d\] to scan_out\[%d\] on %s, %d flops, last %s" \
    $chain $chain $chain $chain_clock($chain) $length [$last getName]]
}

# Figures
foreach clock [lsort [array names flops]] {
  puts [format "top_scan: %d flops on %s" [llength $flops($clock)] $clock]
}
puts [format "top_scan: %d tensor-engine output registers ordered at their pins" [array size final_location]]
puts [format "top_scan: %d flops swapped to SDFH, %d on the chains, %d synchronizer first stages each ahead of its second" \
  $swapped $traced [llength $first_stages]]
if {$traced != $swapped} {
  error "top_scan: [expr {$swapped - $traced}] scan flops are on no chain"
}

write_db $top_dir/4_scan.odb
