# Top clock balance ECO on the routed database, timed on extracted wires
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_route.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(KIT_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extract {name} {
  global top_dir
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $top_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$name.spef
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "top_eco: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

# Mean of the early and late rise arrival of clk at a pin, at one corner
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk" && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "top_eco: no clk arrival at $pin_name at the $corner corner"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Lane pins against the register mean
# The tree stage balanced the lane pins against the top's registers on estimated clock wires. As
# routed, the long lane trunk came out slower and the register trees faster, so the lane pins
# stood too late against the lanes' insertion, and the paths across the lane edge missed setup one
# way and hold the other (record r14). Inserting buffers into the register delay chain at the
# port needed a new detailed route, which did not converge (865,639 markers at 40% of its first
# pass). The chain's buffers are instead swapped one by one from LVT to RVT. The two share one
# layout, so the wires stay as routed, and each swap makes every top register a few ps later.
extract 7_eco_routed
report_slack "routed"
set insertion_file [open $::env(LANE_INSERTION_FILE)]
foreach {corner value} [read $insertion_file] {
  set lane_insertion($corner) $value
}
close $insertion_file

proc lane_gap {corner} {
  global block lane_insertion
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ssu_lane"} {
      set sum [expr {$sum + [clock_arrival [$inst getName]/clk $corner]}]
      incr count
    }
  }
  set offset [expr {[mean_clock_arrival clk $corner] - $sum / $count}]
  puts [format "top_eco: %s corner, lane pins %.1f ps ahead of the register mean, against a lane insertion of %.1f ps" \
    $corner $offset $lane_insertion($corner)]
  return [expr {$lane_insertion($corner) - $offset}]
}

proc gap_error {} {
  return [expr {max(abs([lane_gap slow]), abs([lane_gap fast]))}]
}

set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_core_delay_(\d+)$} [$inst getName] -> index]} {
    lappend chain [list $index $inst]
  }
}
set chain [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
if {![llength $chain]} {
  error "top_eco: no register delay chain at the clk port"
}

set original [dict create]
foreach inst $chain {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set error [gap_error]
set swapped 0
foreach inst $chain {
  set master [$inst getMaster]
  set slower [[ord::get_db] findMaster [regsub {_L$} [$master getName] _R]]
  if {$slower eq "NULL" || $slower eq $master} {
    continue
  }
  $inst swapMaster $slower
  set new_error [gap_error]
  if {$new_error >= $error} {
    $inst swapMaster $master
    break
  }
  set error $new_error
  incr swapped
}
puts [format "top_eco: %d of %d chain buffers swapped to RVT, worse corner %.1f ps from the lane insertion" \
  $swapped [llength $chain] $error]
lane_gap slow
lane_gap fast
report_slack "after the swaps"

# The swaps go to a file, and a session of its own applies them to the routed database. A
# database written here, after extraction, lost patch shapes all over the die (20,576 M2 min-area
# and 2,007 M3 corner-spacing markers at sign-off, record r14).
set swap_file [open $top_dir/7_eco_swaps.tcl w]
foreach inst $chain {
  if {[[$inst getMaster] getName] ne [dict get $original [$inst getName]]} {
    puts $swap_file [format {[[ord::get_db_block] findInst %s] swapMaster [[ord::get_db] findMaster %s]} \
      [$inst getName] [[$inst getMaster] getName]]
  }
}
close $swap_file
