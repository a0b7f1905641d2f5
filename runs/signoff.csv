name,figure,value
sagebrush_red,bench_lanes,8
sagebrush_red,bench_window_cycles,16647
sagebrush_red,cell_area_um2,987602
sagebrush_red,core_area_um2,1.99608e+06
sagebrush_red,die_area_um2,2.05692e+06
sagebrush_red,excepted_endpoints,334
sagebrush_red,exceptions,14
sagebrush_red,hold_slack_ns,0.040719
sagebrush_red,max_delays_ns,5.5
sagebrush_red,period_ns,7.518
sagebrush_red,power_mw,48.8613
sagebrush_red,setup_slack_ns,1.11235
sagebrush_red,synth_cells,43306
sagebrush_red,timed_endpoints,28139
sagebrush_red,window_overhead_cycles,263
sagebrush_red,wire_length_um,3.63543e+06
sagebrush_red_150,bench_lanes,8
sagebrush_red_150,bench_window_cycles,16647
sagebrush_red_150,cell_area_um2,987602
sagebrush_red_150,core_area_um2,1.99608e+06
sagebrush_red_150,die_area_um2,2.05692e+06
sagebrush_red_150,excepted_endpoints,334
sagebrush_red_150,exceptions,14
sagebrush_red_150,hold_slack_ns,0.040719
sagebrush_red_150,max_delays_ns,5.5
sagebrush_red_150,period_ns,6.666
sagebrush_red_150,power_mw,54.9353
sagebrush_red_150,setup_slack_ns,0.260346
sagebrush_red_150,synth_cells,43306
sagebrush_red_150,timed_endpoints,28139
sagebrush_red_150,window_overhead_cycles,263
sagebrush_red_150,wire_length_um,3.63543e+06
