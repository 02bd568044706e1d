# Trace the scan chains of a placed lane or top and write its netlist
set out $::env(SCAN_OUT)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
puts "check_scan_shift: design [$block getName]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace
# Each chain is walked back from scan_out[k] to scan_in[k]. Placement may have put buffers
# or inverters on the chain nets, so both are passed and the inverters counted. A chain that
# leaves a hardened block (the lanes at the top) is that block's own and is not shifted here.
set ports [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] ? [list $chain $bterm] : [continue]}
}]
set chains [open $out/chains.txt w]
set traced 0
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry chain bterm
  set net [$bterm getNet]
  set flops {}
  set inverters 0
  set block_name ""
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set names [lmap port [$net getBTerms] {$port getName}]
      if {"scan_in\[$chain\]" ni $names} {
        error "check_scan_shift: chain $chain ends on net [$net getName] without a driver"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set block_name [$inst getName]
      break
    }
    switch -glob $master {
      SDF* {
        lappend flops [$inst getName]
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* {
        incr inverters
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "check_scan_shift: chain $chain passes through [$inst getName] ($master)"
      }
    }
    if {[llength $flops] > 100000} {
      error "check_scan_shift: chain $chain does not end"
    }
  }
  if {$block_name ne ""} {
    puts [format "check_scan_shift: chain %d leaves %s, not shifted at this level" $chain $block_name]
    continue
  }
  set flops [lreverse $flops]
  set chain_flops($chain) $flops
  incr traced [llength $flops]
  puts $chains "$chain [llength $flops] $inverters"
  puts [format "check_scan_shift: chain %d, %d flops, %d inverters" $chain [llength $flops] $inverters]
}
close $chains

set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
puts "check_scan_shift: $traced of $scan_flops scan flops on the chains"
if {$traced != $scan_flops} {
  error "check_scan_shift: [expr {$scan_flops - $traced}] scan flops are on no chain"
}

# Fault for the self-test
# SCAN_SWAP names a chain whose 10th and 20th flops exchange their SI nets. The change is
# made after the trace, so the expected lengths are those of the real chains.
if {[info exists ::env(SCAN_SWAP)] && $::env(SCAN_SWAP) ne ""} {
  set flops $chain_flops($::env(SCAN_SWAP))
  set first [[$block findInst [lindex $flops 10]] findITerm SI]
  set second [[$block findInst [lindex $flops 20]] findITerm SI]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "check_scan_shift: SI nets of [lindex $flops 10] and [lindex $flops 20] swapped"
}

# Black boxes for our own hardened blocks, with ports only
set boxes [open $out/blackboxes.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match ssu_* [$master getName]] || [$master getName] in $written} {
    continue
  }
  lappend written [$master getName]
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set index -1
    if {![regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> name index]} {
      set name [$mterm getName]
    }
    dict set directions $name [string tolower [$mterm getIoType]]
    dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
  }
  puts $boxes "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {name highest} $widths {
    set range [expr {$highest >= 0 ? "\[$highest:0\] " : ""}]
    puts $boxes "  [dict get $directions $name] ${range}$name;"
  }
  puts $boxes "endmodule"
}
close $boxes

write_verilog $out/netlist.v
