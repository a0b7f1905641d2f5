name,figure,value
sagebrush_red,bench_lanes,8
sagebrush_red,bench_window_cycles,16647
sagebrush_red,cell_area_um2,963728
sagebrush_red,core_area_um2,1.99608e+06
sagebrush_red,die_area_um2,2.05692e+06
sagebrush_red,excepted_endpoints,334
sagebrush_red,exceptions,14
sagebrush_red,hold_slack_ns,0.050739
sagebrush_red,max_delays_ns,7.5
sagebrush_red,period_ns,7.518
sagebrush_red,power_mw,47.3467
sagebrush_red,setup_slack_ns,0.275588
sagebrush_red,synth_cells,47541
sagebrush_red,timed_endpoints,26947
sagebrush_red,window_overhead_cycles,263
sagebrush_red,wire_length_um,3.68008e+06
