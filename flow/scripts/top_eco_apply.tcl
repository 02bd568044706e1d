# Top clock balance ECO: the threshold-voltage swaps applied to the routed database
set top_dir $::env(TOP_DIR)
read_db $top_dir/7_route.odb
source $top_dir/7_eco_swaps.tcl
write_db $top_dir/7_eco.odb
