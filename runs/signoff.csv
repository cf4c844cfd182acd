name,figure,value
xpic,bench_block_cycles,2938
xpic,bench_lanes,1
xpic,bench_latency_cycles,11273
xpic,cell_area_um2,1.18847e+06
xpic,core_area_um2,3.57684e+06
xpic,die_area_um2,3.82848e+06
xpic,excepted_endpoints,264
xpic,exceptions,13
xpic,hold_slack_ns,0.136103
xpic,latency_less_solve_cycles,7177
xpic,max_delays_ns,47.1428
xpic,period_ns,7.1428
xpic,power_mw,48.7064
xpic,setup_slack_ns,0.229446
xpic,synth_cells,97631
xpic,timed_endpoints,29787
xpic,wire_length_um,5.8003e+06
