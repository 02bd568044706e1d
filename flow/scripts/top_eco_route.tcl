# Top ECO, detailed route
# The repair session removed the wires of every net whose cells it added, resized or moved, so
# the router first keeps every other wire and routes only those nets (ECO_ROUTE=changed). In
# records r18 and r20 such a route stopped on pins without an access point (DRT-1231) that the
# ECO had not touched, so a route that stops or leaves a DRC marker is followed by one from the
# guides in a new session, in which every signal net loses its wires and is routed again
# (ECO_ROUTE=all), as every run from record r21 to r27 did. That takes about an hour at the top.
set top_dir $::env(TOP_DIR)
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
read_db $top_dir/7_eco_placed.odb
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
if {$mode eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "top_eco: wires of $destroyed nets removed"
} elseif {$mode eq "changed"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "top_eco: $unrouted nets to route, every other wire kept"
} else {
  error "top_eco: no route mode $mode"
}

set start [clock seconds]
file delete -force $top_dir/7_eco_drc.rpt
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
set label [dict get {changed "detailed route of the changed nets" all "detailed route from the guides"} $mode]
puts [format "top_eco: %s, %d DRC markers, %d s" $label $markers [expr {[clock seconds] - $start}]]
if {$markers > 0} {
  error "top_eco: $markers DRC markers after the $label"
}

write_db $top_dir/7_eco_routed.odb
