# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
set lane_dir $::env(LANE_DIR)
read_db $lane_dir/3_pins.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the lane's supply pins, and the top reaches them from M7.
# The M1 and M2 rails are 18 nm wide, about 46 ohm a micron, so a clock
# buffer halfway between M5 straps 5.4 um apart dropped 5 mV. The M5 straps
# stand 2.7 um apart instead.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supply pins are M4 bars across their whole width, and the M5
# straps that pass over them drop vias onto every bar they cross.
set block [ord::get_db_block]
set srams [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
# The halo stays below the 0.18 um between a macro's edge and the next row
# boundary. A wider one trimmed that row's rail, which was then fed only
# through the cells' own rails from 35 um away and dropped 10 mV.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo {0.15 0.15 0.15 0.15}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Every macro supply pin reaches a strap
set unconnected {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set box [$inst getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } elseif {[$shape isVia]} {
          set layer [[[$shape getBlockVia] getBottomLayer] getName]
        } else {
          continue
        }
        if {$layer eq "M4" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    set pin_vias([$inst getName]/[$net getName]) $vias
    if {$vias == 0} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "lane_pdn: supply pins not on the grid: $unconnected"
}

# Figures
foreach key [lsort [array names pin_vias]] {
  puts [format "lane_pdn: %-36s %4d vias M4-M5" $key $pin_vias($key)]
}
foreach net_name {VDD VSS} {
  set shapes 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
  }
  puts [format "lane_pdn: %s has %d pin shapes on M6" $net_name $shapes]
}

write_db $lane_dir/4_pdn.odb
