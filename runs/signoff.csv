name,figure,value
sagebrush_red,bench_lanes,8
sagebrush_red,bench_window_cycles,16647
sagebrush_red,cell_area_um2,927632
sagebrush_red,core_area_um2,1.98678e+06
sagebrush_red,die_area_um2,2.05173e+06
sagebrush_red,excepted_endpoints,194
sagebrush_red,exceptions,14
sagebrush_red,hold_slack_ns,-0.642273
sagebrush_red,max_delays_ns,7.5
sagebrush_red,period_ns,7.518
sagebrush_red,power_mw,45.3803
sagebrush_red,setup_slack_ns,-1.85158
sagebrush_red,synth_cells,47205
sagebrush_red,timed_endpoints,26931
sagebrush_red,window_overhead_cycles,263
sagebrush_red,wire_length_um,3.73493e+06
