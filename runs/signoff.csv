name,figure,value
opl_slice,bench_cycles,12170
opl_slice,bench_egress_samples_per_cycle,8
opl_slice,bench_idle_end_ns,10801.8
opl_slice,bench_idle_start_ns,7801.4
opl_slice,bench_load_end_ns,5057.1
opl_slice,bench_load_start_ns,2553.7
opl_slice,bench_samples_per_cycle,8
opl_slice,cell_area_um2,7340.56
opl_slice,core_area_um2,21292.5
opl_slice,die_area_um2,21583.7
opl_slice,excepted_endpoints,0
opl_slice,exceptions,1
opl_slice,hold_slack_ns,0.011962
opl_slice,period_ns,0.889
opl_slice,power_mw,37.9091
opl_slice,setup_slack_ns,0.001583
opl_slice,synth_cells,45506
opl_slice,timed_endpoints,29446
opl_slice,wire_length_um,232496
opl_top,bench_cycles,12170
opl_top,bench_egress_samples_per_cycle,8
opl_top,bench_idle_end_ns,10801.8
opl_top,bench_idle_start_ns,7801.4
opl_top,bench_load_end_ns,5057.1
opl_top,bench_load_start_ns,2553.7
opl_top,bench_samples_per_cycle,8
opl_top,cell_area_um2,14563.6
opl_top,core_area_um2,120270
opl_top,die_area_um2,120986
opl_top,excepted_endpoints,3964
opl_top,exceptions,12
opl_top,hold_slack_ns,0.005085
opl_top,max_delays_ns,0.889
opl_top,period_ns,0.889
opl_top,power_mw,212.942
opl_top,setup_slack_ns,0.001375
opl_top,synth_cells,88263
opl_top,timed_endpoints,59772
opl_top,wire_length_um,957323
