# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Lane views and the lane tree
# A view written from a lane without its tree has no insertion delay, so we add the difference
# between the lane's measured insertion and the view's own clock tree path to the net into each
# lane clk pin, per corner. Sign-off reads the lane's finished views and needs none of this.
proc view_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"" $text -> value]} {
      error "top_cts: no ${kind}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

set view_files(slow) [lsearch -inline $::env(TOP_LIBS) *ssu_lane_*.lib]
set view_files(fast) [lsearch -inline $::env(TOP_FAST_LIBS) *ssu_lane_*.lib]
set lane_latency [open $top_dir/6_lane_latency.tcl w]
foreach corner {slow fast} {
  set view_tree($corner) [view_insertion $view_files($corner)]
  set added($corner) [expr {$lane_insertion($corner) - $view_tree($corner)}]
  foreach iterm $lane_clocks {
    set lane [[$iterm getInst] getName]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set wire [expr {[clock_arrival $lane/clk $corner] - [clock_arrival [$driver getName]/Y $corner]}]
    puts $lane_latency [format "set_assigned_delay -net -scene %s -from \[get_pins %s/Y\] -to \[get_pins %s/clk\] %.1f" \
      $corner [$driver getName] $lane [expr {$wire + $added($corner)}]]
  }
}
close $lane_latency

# Figures after the tree, before repair
estimate_parasitics -placement
foreach corner {slow fast} {
  set register_mean($corner) [mean_clock_arrival clk $corner]
  set sum 0.0
  foreach iterm $lane_clocks {
    set arrival [clock_arrival [[$iterm getInst] getName]/clk $corner]
    set sum [expr {$sum + $arrival}]
    puts [format "top_cts: %s/clk at %.1f ps (%s)" [[$iterm getInst] getName] $arrival $corner]
  }
  set lane_mean($corner) [expr {$sum / [llength $lane_clocks]}]
  puts [format "top_cts: %s corner, lane pins %.1f ps, register mean %.1f ps, difference %.1f ps against a lane insertion of %.1f ps" \
    $corner $lane_mean($corner) $register_mean($corner) [expr {$register_mean($corner) - $lane_mean($corner)}] $lane_insertion($corner)]
  puts [format "top_cts: %s corner, lane view clock tree %.1f ps, %.1f ps added on the lane clk nets" \
    $corner $view_tree($corner) $added($corner)]
}
source $top_dir/6_lane_latency.tcl

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "top_cts: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $stage \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_slack "after the tree"

# Electrical repair
# The tree moves the clock gates' enable checks, and some gate clones lie far from their enable drivers.
repair_design
estimate_parasitics -placement
set cells_design [count_cells $block]
report_slack "after electrical repair"

# Hold by delay cells in place of existing buffers
# Most hold misses come in through a single buffer: each fiber and AXI4 input reaches its registers
# (eight FIFO entries for every read data bit) through its port buffer. A delay cell in the buffer's
# place fixes them all without adding a cell, as long as setup keeps its margin at the slow corner.
# The delay cells are barred from synthesis and placement (*xp*) and are freed for hold alone,
# since repair_design takes them for wire buffers otherwise (record r21).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set delay_steps {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    set step [lsearch -exact $delay_steps [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $delay_steps] - 1} {
      continue
    }
    set output [sta::find_pin [$inst getName]/Y]
    if {[get_property $output slack_min] >= 0 || [get_property $output slack_max] < 120} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $delay_steps [expr {$step + 1}]]]
    incr changed
  }
  if {!$changed} {
    break
  }
  incr swapped $changed
  estimate_parasitics -placement
}
puts "top_cts: $swapped buffer steps towards delay cells for hold"
report_slack "after the delay cells"
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Setup, then hold
# Clones of the output-queue gates landed far from their enable logic, as at placement.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -verbose
set cells_setup [count_cells $block]
report_slack "after setup repair"

# Scan enable is set free for hold repair alone, so that it also sees the shift paths. Electrical
# repair must not see it free, or it buffers the enable's 11,000 loads.
# Flat timing read the hold from the lanes into the output queues 9 ps below what the top read
# through the lanes' views (record r17), so hold repair sees the lanes' own arcs 5% earlier.
unset_case_analysis [get_ports scan_en]
set lanes [get_cells -filter "ref_name == ssu_lane" *]
set_timing_derate -cell_delay -early 0.90 $lanes
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
if {[catch {repair_timing -hold -hold_margin 5 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "top_cts: hold repair stopped at its buffer cap"
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_timing_derate -cell_delay -early 0.95 $lanes
set cells_hold [count_cells $block]
report_slack "after hold repair"

# Setup repair takes out buffers, and some long wires it leaves break the slew limit.
set_case_analysis 0 [get_ports scan_en]
repair_design
# Slew report only, since a change to the tree now would undo the hold repair
size_clock_drivers $clock_slew_limit {.*}
set cells_final [count_cells $block]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
puts [format "top_cts: %d cells placed, %d after the register trees, %d after the lane branch, %d after electrical repair, %d after setup repair, %d after hold repair, %d after the last electrical repair" \
  $cells_placed $cells_tree $cells_branch $cells_design $cells_setup $cells_hold $cells_final]
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  puts [format "top_cts: mean clock insertion %.1f ps for clk and %.1f ps for noc_clk at the %s corner" \
    [mean_clock_arrival clk $corner] [mean_clock_arrival noc_clk $corner] $corner]
}
report_slack "final"
foreach corner {slow fast} {
  port_register_spread $corner
}
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "top_cts: %d hold endpoints below zero at the %s corner" [llength $ends] $corner]
}
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
