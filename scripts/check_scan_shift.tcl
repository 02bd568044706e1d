# Trace the scan chains of a placed lane and write its netlist
set out $::env(SCAN_OUT)
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Trace
# Each chain is walked back from scan_out[k] to scan_in[k]. Placement may have put buffers
# or inverters on the chain nets, so both are passed and the inverters counted.
set chains [open $out/chains.txt w]
set traced 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inverters 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$chain\]" ni $ports} {
        error "check_scan_shift: chain $chain ends on net [$net getName] without a driver"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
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

write_verilog $out/netlist.v
