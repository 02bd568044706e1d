# Flat setup, hold and slew limits of ssu_top with the four lanes as netlists, one mode and one corner per session
# Run by scripts/check_flat_timing.sh, which passes its arguments in FLAT_* variables. With
# FLAT_MACRO_EARLY and FLAT_MACRO_LATE set (scripts/check_macro_ss.sh) it judges the paths into and
# out of the SRAM macros instead, with those derates on the macros.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set macro_mode [expr {[info exists ::env(FLAT_MACRO_EARLY)] && [info exists ::env(FLAT_MACRO_LATE)]}]
set check_name [expr {$macro_mode ? "check_macro_ss" : "check_flat_timing"}]

proc fail {text} {
  puts "$::check_name: FAIL $::mode/$::corner ($text)"
  exit 1
}

# The text that a report command prints, also appended to the report file
proc section {title command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$title: $message"
  }
  set stream [open $::report a]
  puts $stream "== $title\n$text"
  close $stream
  return $text
}

# Inputs
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "corner must be slow or fast" }
}
set lane_netlist $::env(FLAT_LANE_RUN)/layout/final.v
set top_netlist $::env(FLAT_TOP_RUN)/layout/final.v
set lane_spef $::env(FLAT_LANE_RUN)/parasitics/$tag.spef
set top_spef $::env(FLAT_TOP_RUN)/parasitics/$tag.spef
set sdc $::env(FLAT_SDC)
set lib_dir $::env(FLAT_KIT)/lib/NLDM
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

set cell_libs {}
set seq_libs {}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
set macro_libs [lmap macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} { string cat $lib_dir/$macro.lib }]

foreach file [concat $lane_netlist $top_netlist $lane_spef $top_spef $sdc $cell_libs $seq_libs $macro_libs] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$check_name $mode/$corner"
foreach {name file} [list lane $lane_netlist top $top_netlist "lane parasitics" $lane_spef \
    "top parasitics" $top_spef constraints $sdc] {
  puts $stream [format "%-16s %s" $name $file]
}
close $stream

# Liberty
# The kit's clock gates carry a condition on their falling CLK to GCLK arc that also disables the
# default arc, so with SE held at 1 (scan_en high in shift) OpenSTA passes no rising edge and every
# register behind a gate goes untimed. We read copies with that condition taken out.
set liberty_dir [file dirname $report]/liberty_$tag
file mkdir $liberty_dir
foreach lib $seq_libs {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  # Written aside and renamed, since the other mode's session at this corner may be reading it
  set copy $liberty_dir/[file tail $lib]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  lappend cell_libs $copy
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Netlists
# The top's netlist names ssu_lane without defining it, so the lane's netlist supplies the module
# and each copy is timed through its own cells rather than through the lane's timing model.
read_verilog $lane_netlist
read_verilog $top_netlist
set link_text [section link {link_design -no_black_boxes ssu_top}]
if {[regexp -line {^.*not found.*$} $link_text unmatched]} {
  fail $unmatched
}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {$cell eq "" || [get_property $cell ref_name] ne "ssu_lane" || ![get_property $cell is_hierarchical]} {
    fail "$lane is not a netlist instance of ssu_lane"
  }
}

# Parasitics
# signoff writes *DIVIDER | when a flat name holds a slash, and OpenSTA splits names at its own
# divider, so each file is read with the divider that it declares.
proc read_parasitics {} {
  set files [list {} $::top_spef]
  foreach lane $::lanes {
    lappend files $lane $::lane_spef
  }
  foreach {path file} $files {
    set divider /
    set stream [open $file]
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $stream
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}

read_parasitics

# Constraints
# The SDC places its port delays at the mean clock arrival, which needs the tree and the
# parasitics in place before it is read.
set ::clock_tree_built 1
set sdc_text [section constraints [list read_sdc $sdc]]
if {[regexp -line {^.*not found.*$} $sdc_text unmatched]} {
  fail "$sdc: $unmatched"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The top's SDC derates only its own register files. The lanes' macros also have a typical view
# only, so they get the same 10% each way as in the lane's constraints.
set lane_macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $lane_macros
set_timing_derate -cell_delay -late 1.10 $lane_macros

# Every macro instead takes the kit's own slow-to-typical range, delays and checks alike
if {$macro_mode} {
  set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
  if {[llength $macros] != 3} {
    fail "[llength $macros] macro cells found, 3 expected"
  }
  foreach type {cell_delay cell_check} {
    set_timing_derate -$type -early $::env(FLAT_MACRO_EARLY) $macros
    set_timing_derate -$type -late $::env(FLAT_MACRO_LATE) $macros
  }
  set stream [open $report a]
  puts $stream "macro derate     early $::env(FLAT_MACRO_EARLY), late $::env(FLAT_MACRO_LATE)"
  close $stream
}

# A load set after the first arrival query reaches no net until its parasitics are read again.
read_parasitics

# Annotation
# A driver with no load (a spare tie cell) has no wire to extract and is not counted.
set text [section annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "annotation report not understood"
}
set listed ""
regexp {unannotated drivers\.\n(.*?)Found} $text -> listed
set missing {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set loads 0
  set edges [[lindex [[sta::find_pin $name] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  fail "[llength $missing] loaded and $partial partially annotated drivers without parasitics, first [lindex $missing 0]"
}
set spare [expr {$unannotated - [llength $missing]}]

# Slack
set text [section slack {
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}]
# A design with nothing timed reports INF, which must not pass.
foreach {check side} {setup max hold min} {
  if {![regexp "worst slack $side (-?\\d+\\.\\d+)\n" $text -> worst($check)]
      || ![regexp "tns $side (-?\\d+\\.\\d+)\n" $text -> total($check)]} {
    fail "$check slack not understood"
  }
}

# Macro paths
if {$macro_mode} {
  set instances [get_cells -hierarchical -filter "ref_name =~ fake*"]
  if {[llength $instances] != 24} {
    fail "[llength $instances] macro instances found, 24 expected"
  }
  set words {}
  set missed 0
  foreach {check side} {setup max hold min} {
    foreach {direction option} {out -from in -to} {
      set text [section "macro $check paths $direction" \
          [list report_checks -path_delay $side $option $instances -format full_clock_expanded -digits 2]]
      if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]
          || ![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "macro $check paths $direction not understood"
      }
      lappend words "$check $direction $slack ps ($from -> $to)"
      if {$slack < 0} {
        incr missed
      }
    }
  }
  set words "derate early $::env(FLAT_MACRO_EARLY) late $::env(FLAT_MACRO_LATE); [join $words {; }];\
    whole design setup WNS $worst(setup), hold WNS $worst(hold) ps"
  if {$missed} {
    fail $words
  }
  puts "check_macro_ss: pass $mode/$corner $words"
  exit 0
}

# Worst paths
foreach {check side} {setup max hold min} {
  set text [section "worst $check path" \
      [list report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2]]
  if {![regexp {Startpoint: (\S+)} $text -> start($check)] || ![regexp {Endpoint: (\S+)} $text -> end($check)]
      || ![regexp {\S+\s+slack \((MET|VIOLATED)\)} $text]} {
    fail "worst $check path not understood"
  }
  section "$check endpoints" [list report_checks -path_delay $side -format end -group_path_count 20]
}

# Slew limits
# Sign-off times the lanes through their models, so the slew at the lanes' own cells, their input
# registers behind long top nets among them, is seen only here.
set text [section "slew limits" {report_check_types -max_slew -violators -digits 1}]
set slew_over 0
set slew_worst ""
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
    fail "slew line not understood: $line"
  }
  if {!$slew_over} {
    set slew_worst "worst $slew ps at $pin (at most $limit)"
  }
  incr slew_over
}

# Verdict
set words "setup WNS $worst(setup) TNS $total(setup), hold WNS $worst(hold) TNS $total(hold) ps;\
  setup $start(setup) -> $end(setup); hold $start(hold) -> $end(hold); $slew_over pins over the slew limit"
if {$slew_over} {
  append words ", $slew_worst"
}
if {$spare} {
  append words "; $spare drivers without load"
}
if {$worst(setup) < 0 || $worst(hold) < 0 || $slew_over} {
  fail $words
}
puts "check_flat_timing: pass $mode/$corner $words"
