# The lane's mean clock insertion as its views see it
# The lane's own final stage measures its insertion with the SDC's BUFx2 at the clk port (306.1 ps
# at SS, record r22), and the top drives that pin from a BUFx24 a few microns away. The views are
# written without port drivers, so their timing arcs hold the insertion measured here, which the
# top's ECO balances against: 254.3 ps at SS and 153.7 ps at FF on the lane of record r20.
read_db $::env(LANE_VIEW_DB)
source $::env(KIT_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LANE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LANE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::writing_timing_model 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LANE_VIEW_SPEF)
}
set insertion [open $::env(VIEW_FILE) w]
foreach corner {slow fast} {
  set value [mean_clock_arrival clk $corner]
  puts [format "lane_view_insertion: mean clock insertion %.1f ps at the %s corner, no port driver" $value $corner]
  puts $insertion [format "%s %.1f" $corner $value]
}
close $insertion
