# Top ECO: clock drivers sized for the clock slew at the typical corner
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, a corner that the flow's
# other sessions do not load. The tree stage sizes the drivers for 55 ps at the slow corner on
# placement wires, and on the routed wires one register's clock pin still read 61.03 ps at the
# typical corner (record r27). So this session reads the routed wires at the typical corner alone
# and takes each clock driver whose worst register clock pin is over the target up one drive
# strength at a time, on the same wires, until its registers meet the target or no larger cell
# is left. The repair session applies the list. With ECO_STEP=vt this session reads the ECO's own
# routed database and only reports.
set top_dir $::env(TOP_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "route"}]
set sources [dict create route [list 7_route.odb 7_eco_routed.spef] vt [list 7_eco_routed.odb 7_eco_vt.spef]]
if {![dict exists $sources $step]} {
  error "top_eco: no clock slew step $step"
}
lassign [dict get $sources $step] database spef
read_db $top_dir/$database
source $::env(KIT_DIR)/liberty_suppressions.tcl
foreach lib $::env(TOP_TYPICAL_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_spef $top_dir/$spef
read_sdc $::env(TOP_SDC)
read_spef $top_dir/$spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scripts/top_clock.tcl

# Worst clock pins
# Sign-off reads the slew at the registers' clock pins only (on the lane of record r25 the worst of
# them gave its 33.1 ps exactly, where buffer inputs behind the port's driver read up to 81.6 ps).
# The target leaves 4 ps for the difference between this extraction and sign-off's.
set target 56.0
set limit 60.0
proc register_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![$iterm isOutputSignal] && $pin ne "NULL" && $pin ne "" && [get_property $pin is_register_clock]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_loads {} {
  set loads {}
  foreach port {clk noc_clk} {
    foreach net [clock_tree_nets $port] {
      lappend loads [list $net [register_clock_slew $net]]
    }
  }
  return [lsort -real -decreasing -index 1 $loads]
}

proc report_clock_loads {label loads} {
  global target limit
  set over_target [llength [lmap entry $loads {expr {[lindex $entry 1] > $target ? 1 : [continue]}}]]
  set over_limit [llength [lmap entry $loads {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]
  puts [format "top_eco: typical corner, %s, %d clock nets, %d over %.0f ps and %d over %.0f ps at their registers" \
    $label [llength $loads] $over_target $target $over_limit $limit]
  foreach entry [lrange $loads 0 4] {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts [format "top_eco:   %.1f ps on %s, driven by %s, %d loads over %.1f um" $slew [$net getName] $master \
      [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}] [net_span $net]]
  }
}

set loads [clock_loads]
report_clock_loads "as routed" $loads
if {$step eq "vt"} {
  exit
}

# Driver sizing
set sized [dict create]
set left {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach entry $loads {
    lassign $entry net slew
    if {$slew <= $target} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend left [$net getName]
      continue
    }
    set inst [$driver getInst]
    set bigger [next_clock_size [[$inst getMaster] getName]]
    if {$bigger eq ""} {
      lappend left [$net getName]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set sized [$inst getName] $bigger
    incr changed
  }
  if {!$changed} {
    break
  }
  set loads [clock_loads]
}
report_clock_loads "after [dict size $sized] drivers sized up" $loads
if {[llength $left]} {
  puts "top_eco: no larger driver for [lsort -unique $left]"
}

set sizes [open $top_dir/7_eco_clock_sizes.txt w]
dict for {name master} $sized {
  puts $sizes "$name $master"
}
close $sizes
