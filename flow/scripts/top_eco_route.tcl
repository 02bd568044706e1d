# Top ECO, detailed route from the guides
# Every signal net loses its wires and is routed again. A detailed route in a new session works on
# the whole die anyway, and kept to the changed nets it stopped on pins without an access point
# that the ECO had not touched (DRT-1231, records r18, r20 and r28, the last on a scan-enable pin
# in its third pass after 25 minutes).
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_eco_placed.odb
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "top_eco: wires of $destroyed nets removed"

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
puts [format "top_eco: detailed route from the guides, %d DRC markers, %d s" $markers [expr {[clock seconds] - $start}]]

write_db $top_dir/7_eco_routed.odb
