name,figure,value
mce_slice,bench_angle_cycles,1294
mce_slice,bench_lanes,1
mce_slice,bench_loop_cycles,33
mce_slice,cell_area_um2,6908.56
mce_slice,core_area_um2,26825.1
mce_slice,die_area_um2,28276.1
mce_slice,excepted_endpoints,0
mce_slice,exceptions,1
mce_slice,hold_slack_ns,0.001563
mce_slice,period_ns,0.909
mce_slice,power_mw,42.6541
mce_slice,setup_slack_ns,0.008129
mce_slice,synth_cells,42617
mce_slice,timed_endpoints,33514
mce_slice,wire_length_um,285318
mce_top,angle_cycles_margin,65
mce_top,bench_angle_cycles,1294
mce_top,bench_lanes,1
mce_top,bench_loop_cycles,33
mce_top,cell_area_um2,11127.7
mce_top,core_area_um2,147081
mce_top,die_area_um2,150524
mce_top,excepted_endpoints,10947
mce_top,exceptions,12
mce_top,hold_slack_ns,0.000869
mce_top,max_delays_ns,0.9
mce_top,period_ns,0.909
mce_top,power_mw,208.129
mce_top,setup_slack_ns,0.002379
mce_top,synth_cells,61418
mce_top,timed_endpoints,55956
mce_top,wire_length_um,777750
