# Lane scan: scan flops in place of plain ones, four chains stitched by location
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# Clock root of a flop, through at most one clock gate
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return [$net getName]
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# The scan flop has two more pins than the plain one, so odb cannot swap the
# master in place. We rebuild each flop under its own name.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive threshold]} {
    continue
  }
  if {[clock_root $inst] ne "clk"} {
    error "lane_scan: [$inst getName] is not clocked from clk"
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
  lappend flops $flop
}
set others [lmap inst [$block getInsts] {
  expr {[string match {DFF*} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $others]} {
  error "lane_scan: flops without a scan twin: [lrange $others 0 9]"
}
global_connect

# Rough placement for the chain order
global_placement -density 0.62

# Chain order
# Each chain takes a vertical strip of the lane. It climbs the west half of its
# strip and comes down the east half, row band by row band, so that both of its
# ends lie near the scan pins on the south edge.
set band [expr {round(5.4 * $dbu)}]
set located [lsort -integer -index 1 [lmap flop $flops {
  list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1]
}]]
set per_chain [expr {int(ceil([llength $located] / double($chains)))}]
set scan_en [$block findNet scan_en]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $located [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 1]
  set up {}
  set down {}
  foreach entry $strip {
    lassign $entry flop x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $flop $row $key]
    } else {
      lappend down [list $flop $row [expr {-$key}]]
    }
  }
  set up [lsort -integer -index 2 $up]
  set up [lsort -integer -index 1 $up]
  set down [lsort -integer -index 2 $down]
  set down [lsort -integer -decreasing -index 1 $down]
  set order [lmap entry [concat $up $down] {lindex $entry 0}]

  # Stitch
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop $order {
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the tie cell goes and the port joins the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port connect $previous
  odb::dbNet_destroy $tied
  set chain_length($chain) [llength $order]
}

# Unplace the cells again, because placement proper starts once the taps are in
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# Figures
foreach chain [lsort -integer [array names chain_length]] {
  puts [format "lane_scan: chain %d, scan_in\[%d\] to scan_out\[%d\], %d flops" $chain $chain $chain $chain_length($chain)]
}
puts [format "lane_scan: %d flops swapped to SDFH" [llength $flops]]

write_db $lane_dir/4_scan.odb
