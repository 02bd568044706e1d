name,figure,value
ssu_lane,bench_beats_per_kcycle,898
ssu_lane,bench_latency_cycles,29
ssu_lane,bench_latency_first_compare_cycles,12
ssu_lane,bench_rows_per_kcycle,3839
ssu_lane,cell_area_um2,3281.42
ssu_lane,core_area_um2,13366.6
ssu_lane,die_area_um2,13897.5
ssu_lane,excepted_endpoints,0
ssu_lane,exceptions,2
ssu_lane,hold_slack_ns,0.005019
ssu_lane,period_ns,1
ssu_lane,power_mw,40.0278
ssu_lane,setup_slack_ns,0.020131
ssu_lane,synth_cells,20301
ssu_lane,timed_endpoints,16802
ssu_lane,wire_length_um,223462
ssu_top,bench_beats_per_kcycle,898
ssu_top,bench_latency_cycles,29
ssu_top,bench_latency_first_compare_cycles,12
ssu_top,bench_rows_per_kcycle,3839
ssu_top,cell_area_um2,6264.44
ssu_top,core_area_um2,122441
ssu_top,die_area_um2,124049
ssu_top,excepted_endpoints,1256
ssu_top,exceptions,10
ssu_top,hold_slack_ns,0.000312
ssu_top,max_delays_ns,1
ssu_top,period_ns,1
ssu_top,power_mw,210.564
ssu_top,setup_slack_ns,0.005324
ssu_top,synth_cells,25666
ssu_top,timed_endpoints,44698
ssu_top,wire_length_um,542190
