# Top power grid: lane-style rails and straps up to M6, M7 to reach the lanes, M8 and M9 over the whole die
set top_dir $::env(TOP_DIR)
read_db $top_dir/3_pins.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The band uses the lane's own rails and M5 and M6 straps. M7 straps cross the band and carry its
# M6 straps up to M8. V6 cuts at the default pitch break the deck's spacing, and V8 cuts the wire
# check, hence the cut pitches.
# M8 and M9 spread each bump's current over the die. At a 21.6 um pitch the drop around the
# register files was 5.1%, and 2.1% with them every 5.4 um. M7 at 10.8 um then left the band's
# densest logic 1.4% down (record r15), so all three upper layers repeat every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
# A lane draws 58 mA through its M6 supply pins. M7 straps every 2.7 um over it keep each pin's
# run to the next strap short.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ssu_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.3
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Register files
# Their supply pins are M4 bars across the whole macro, 12 mA each. With the band's M5 straps
# alone a bank met one or two straps, and the drop at banks 1 and 3 was 5.1% (record r14). Their
# own grid crosses the bars with M5 every 1.08 um, then M6 and M7 up to the band's M8. The first
# M5 strap stands 0.9 um inside the pin edge, so the edge pins keep their way in.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

# Via arrays outside their straps
# Where a band M7 strap starts at a register file's halo it overlaps an M8 strap of its net by only
# 30 nm, and pdngen still drops a one-row V7 array there whose cuts stand 1 to 2 nm outside both
# straps (V7.AUX.1 at sign-off, record r15). Every M7 to M8 array must lie inside an M7 and an M8
# strap of its own net, and the others are removed.
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps(M7) {}
  set straps(M8) {}
  set arrays {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M7"} {
          lappend arrays $shape
        }
      } elseif {[[$shape getTechLayer] getName] in {M7 M8}} {
        lappend straps([[$shape getTechLayer] getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach shape $arrays {
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
    lassign [$shape getViaXY] via_x via_y
    set cuts [lmap box [$via getBoxes] {
      expr {[[$box getTechLayer] getType] eq "CUT" ? [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]] : [continue]}
    }]
    if {![llength $cuts]} {
      error "top_pdn: M7 to M8 via at [$shape xMin] [$shape yMin] has no cut"
    }
    set x0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
    set inside 0
    foreach layer {M7 M8} {
      foreach strap $straps($layer) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
          incr inside
          break
        }
      }
    }
    if {$inside < 2} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "top_pdn: $removed M7 to M8 via arrays outside their straps removed"

# Every macro supply pin reaches the grid
# A via from M4 (register files) or M6 (lanes) inside the macro's outline counts as a connection.
set unconnected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_layer [expr {[$master getName] eq "ssu_lane" ? "M6" : "M4"}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set vias 0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq $pin_layer && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
              && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_vias($name) [list $vias $pin_layer]
    if {$vias == 0} {
      lappend unconnected $name
    }
  }
}
if {[llength $unconnected]} {
  error "top_pdn: supply pins not on the grid: $unconnected"
}

# Each net from the M9 pins down to the rails
# The platform gives M8 and M9 no resistance, which stops the grid check, so they take the
# extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Figures
foreach name [lsort [array names pin_vias]] {
  lassign $pin_vias($name) vias layer
  puts [format "top_pdn: %-44s %5d vias on %s" $name $vias $layer]
}

write_db $top_dir/4_pdn.odb
