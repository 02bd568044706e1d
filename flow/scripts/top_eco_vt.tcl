# Top ECO, fifth session: threshold-voltage swaps on the routed database
# A cell of the regular threshold and its low-threshold twin have the same outline and pins, so a
# swap needs no new wires, only a new GDS. Every setup path that ends below the margin at the slow
# corner on this session's extraction gets its regular-threshold cells swapped, path by path, and
# a pass whose swaps cost hold below zero at either corner is undone. The reset register's paths
# into the output queues missed setup by 2.8 ps after the ECO's route, behind a clock 92 ps later
# than their capture (record r22).
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_eco_routed.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1

# The extraction of the routed ECO, from a session of its own (top_eco.tcl with ECO_STEP=vt),
# read back into each corner ahead of the SDC, so that its port delays count from the registers
# nearest each corner's mean arrival on these wires (port_reference.tcl), and again after it
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco_vt.spef
}
source flow/scripts/port_reference.tcl
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_eco_vt.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "top_eco_vt: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  }
}

proc worst_hold {} {
  return [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
}

report_slack "routed ECO"
set margin 3.0
set swapped {}
set db [ord::get_db]
for {set pass 0} {$pass < 6} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set hold_before [worst_hold]
  # Every path is read before any cell is swapped: a swap rebuilds the timing graph under the path
  # ends found before it, and reading one of them after a swap stopped OpenSTA in Path::prevArc
  # (record r24).
  set changes {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_R $master] || [dict exists $changes $name]} {
        continue
      }
      set twin [string range $master 0 end-1]L
      if {[$db findMaster $twin] eq "NULL"} {
        continue
      }
      dict set changes $name $master
    }
  }
  dict for {name master} $changes {
    replace_cell [sta::find_instance $name] [string range $master 0 end-1]L
  }
  if {![dict size $changes]} {
    puts "top_eco_vt: no regular-threshold cell left on the paths below the margin"
    break
  }
  if {[worst_hold] < min(0.0, $hold_before)} {
    dict for {name master} $changes {
      replace_cell [sta::find_instance $name] $master
    }
    puts [format "top_eco_vt: pass %d undone, since its %d swaps left hold at %.1f ps" $pass [dict size $changes] [worst_hold]]
    break
  }
  lappend swapped {*}[dict keys $changes]
  report_slack [format "pass %d, %d cells swapped" $pass [dict size $changes]]
}
puts "top_eco_vt: [llength $swapped] cells swapped to the low threshold: [lrange $swapped 0 29]"
report_slack "after the swaps"
report_checks -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -digits 1
write_db $top_dir/7_eco.odb
