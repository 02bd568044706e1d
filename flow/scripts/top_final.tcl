# Top finishing: fill, supply connections, final views
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_eco.odb
source $::env(KIT_DIR)/liberty_suppressions.tcl

define_corners slow fast
foreach lib $::env(TOP_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Fill
# Plain fillers only, because decap added after routing can break spacing to the wires.
set fillers {}
foreach vt {L R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set block [ord::get_db_block]
set cells 0
set spacers 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    incr cells
  }
}
puts [format "top_final: %d cells, %d taps, %d fillers" $cells $taps $spacers]

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "top_final: $unconnected supply pins on no net"
}

# Views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $top_dir/8_final.odb
write_def $top_dir/8_final.def
set tap_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match TAPCELL* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells [concat $fillers $tap_masters] $top_dir/8_final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
# One extraction read back into each corner, because extract_parasitics with two corners loaded
# annotates only one.
write_spef $top_dir/8_final.spef
# The SDC comes after the wires, so that its port delays count from the registers nearest each
# corner's mean arrival on them (port_reference.tcl), and the wires once more after it, for the
# loads that it sets.
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/8_final.spef
}
set ::clock_tree_built 1
source flow/scripts/port_reference.tcl
read_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/8_final.spef
}
# The lanes are timed through their views alone, as sign-off times them (record r22).
foreach corner {slow fast} {
  puts [format "top_final: extracted, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps at the %s corner" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $corner]
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "top_final: %d hold endpoints below zero at the %s corner" [llength $ends] $corner]
}
foreach corner {slow fast} {
  puts [format "top_final: mean clock insertion %.1f ps for clk and %.1f ps for noc_clk at the %s corner" \
    [mean_clock_arrival clk $corner] [mean_clock_arrival noc_clk $corner] $corner]
  report_clock_skew -setup -scenes $corner -digits 1
}
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 1
