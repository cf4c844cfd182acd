name,figure,value
xpic,bench_block_cycles,2938
xpic,bench_lanes,1
xpic,bench_latency_cycles,11273
xpic,cell_area_um2,1.11775e+06
xpic,core_area_um2,3.57684e+06
xpic,die_area_um2,3.82848e+06
xpic,excepted_endpoints,262
xpic,exceptions,13
xpic,hold_slack_ns,0.02794
xpic,latency_less_solve_cycles,7177
xpic,max_delays_ns,47.1428
xpic,period_ns,7.1428
xpic,power_mw,48.3867
xpic,setup_slack_ns,0.164532
xpic,synth_cells,97201
xpic,timed_endpoints,29778
xpic,wire_length_um,5.79616e+06
xpic-eco,bench_block_cycles,2938
xpic-eco,bench_lanes,1
xpic-eco,bench_latency_cycles,11273
xpic-eco,cell_area_um2,1.12233e+06
xpic-eco,core_area_um2,3.57684e+06
xpic-eco,die_area_um2,3.82848e+06
xpic-eco,eco_cells_added_moved,372
xpic-eco,excepted_endpoints,262
xpic-eco,exceptions,13
xpic-eco,hold_slack_ns,0.025687
xpic-eco,latency_less_solve_cycles,7177
xpic-eco,max_delays_ns,47.1428
xpic-eco,period_ns,7.1428
xpic-eco,power_mw,48.5454
xpic-eco,setup_slack_ns,0.040029
xpic-eco,synth_cells,97399
xpic-eco,timed_endpoints,29813
xpic-eco,wire_length_um,5.88095e+06
