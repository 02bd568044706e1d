# Top ECO, third session: routing again after the router stopped on a pin (DRT-1231)
# In a round, only the nets of the named pins lose their wires. In the last round every signal
# net is routed again from the guides.
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_eco_placed.odb
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set destroyed 0
if {$round eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
} else {
  foreach name [lsort -unique [regexp -all -inline {\S+} $::env(ECO_PINS)]] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "top_eco: pin $name not found"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "top_eco: round $round, wires of $destroyed nets removed"

set start [clock seconds]
detailed_route -output_drc $top_dir/7_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $top_dir/7_eco_drc.rpt]} {
  set report [open $top_dir/7_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts [format "top_eco: detailed route in round %s, %d DRC markers, %d s" $round $markers [expr {[clock seconds] - $start}]]

write_db $top_dir/7_eco.odb
