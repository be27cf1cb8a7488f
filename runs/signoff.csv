name,figure,value
narok_tad,bench_accepted,10300
narok_tad,bench_cycles,10560
narok_tad,bench_latency_cycles,14
narok_tad,bench_windows_closed,65
narok_tad,cell_area_um2,6285.25
narok_tad,core_area_um2,19166.3
narok_tad,descriptor_rate,1
narok_tad,die_area_um2,20407.3
narok_tad,excepted_endpoints,336
narok_tad,exceptions,17
narok_tad,hold_slack_ns,0.007701
narok_tad,max_delays_ns,10.889
narok_tad,period_ns,0.889
narok_tad,power_mw,102.945
narok_tad,setup_slack_ns,0.01114
narok_tad,synth_cells,39276
narok_tad,timed_endpoints,30935
narok_tad,wire_length_um,223863
narok_tad-eco,bench_accepted,10300
narok_tad-eco,bench_cycles,10560
narok_tad-eco,bench_latency_cycles,14
narok_tad-eco,bench_windows_closed,65
narok_tad-eco,cell_area_um2,6286.72
narok_tad-eco,core_area_um2,19166.3
narok_tad-eco,descriptor_rate,1
narok_tad-eco,die_area_um2,20407.3
narok_tad-eco,excepted_endpoints,336
narok_tad-eco,exceptions,17
narok_tad-eco,hold_slack_ns,0.007714
narok_tad-eco,max_delays_ns,10.889
narok_tad-eco,period_ns,0.889
narok_tad-eco,power_mw,102.947
narok_tad-eco,setup_slack_ns,0.011137
narok_tad-eco,synth_cells,39276
narok_tad-eco,timed_endpoints,30935
narok_tad-eco,wire_length_um,223914
narok_tad-entry,bench_accepted,10300
narok_tad-entry,bench_cycles,10560
narok_tad-entry,bench_latency_cycles,14
narok_tad-entry,bench_windows_closed,65
narok_tad-entry,cell_area_um2,6089.45
narok_tad-entry,core_area_um2,19166.3
narok_tad-entry,descriptor_rate,1
narok_tad-entry,die_area_um2,20407.3
narok_tad-entry,excepted_endpoints,336
narok_tad-entry,exceptions,17
narok_tad-entry,hold_slack_ns,0.003896
narok_tad-entry,max_delays_ns,10.889
narok_tad-entry,period_ns,0.889
narok_tad-entry,power_mw,99.5246
narok_tad-entry,power_outside_macros_mw,19.8155
narok_tad-entry,setup_slack_ns,0.011019
narok_tad-entry,synth_cells,39418
narok_tad-entry,timed_endpoints,31049
narok_tad-entry,wire_length_um,226832
narok_tad-holdoff,bench_accepted,10300
narok_tad-holdoff,bench_cycles,10560
narok_tad-holdoff,bench_latency_cycles,14
narok_tad-holdoff,bench_windows_closed,65
narok_tad-holdoff,cell_area_um2,6086.04
narok_tad-holdoff,core_area_um2,19166.3
narok_tad-holdoff,descriptor_rate,1
narok_tad-holdoff,die_area_um2,20407.3
narok_tad-holdoff,excepted_endpoints,336
narok_tad-holdoff,exceptions,17
narok_tad-holdoff,hold_slack_ns,0.003896
narok_tad-holdoff,max_delays_ns,10.889
narok_tad-holdoff,period_ns,0.889
narok_tad-holdoff,power_mw,99.5247
narok_tad-holdoff,power_outside_macros_mw,19.8156
narok_tad-holdoff,setup_slack_ns,0.014005
narok_tad-holdoff,synth_cells,39313
narok_tad-holdoff,timed_endpoints,31049
narok_tad-holdoff,wire_length_um,226743
narok_tad-tree,bench_accepted,10300
narok_tad-tree,bench_cycles,10560
narok_tad-tree,bench_latency_cycles,14
narok_tad-tree,bench_windows_closed,65
narok_tad-tree,cell_area_um2,6058.49
narok_tad-tree,core_area_um2,19166.3
narok_tad-tree,descriptor_rate,1
narok_tad-tree,die_area_um2,20407.3
narok_tad-tree,excepted_endpoints,336
narok_tad-tree,exceptions,17
narok_tad-tree,hold_slack_ns,0.009486
narok_tad-tree,max_delays_ns,10.889
narok_tad-tree,period_ns,0.889
narok_tad-tree,power_mw,99.5542
narok_tad-tree,power_outside_macros_mw,19.8446
narok_tad-tree,setup_slack_ns,0.010104
narok_tad-tree,synth_cells,39276
narok_tad-tree,timed_endpoints,30935
narok_tad-tree,wire_length_um,222666
