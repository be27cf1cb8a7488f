name,figure,value
narok_tad,bench_accepted,10300
narok_tad,bench_cycles,10560
narok_tad,bench_latency_cycles,14
narok_tad,bench_windows_closed,65
narok_tad,cell_area_um2,6321.57
narok_tad,core_area_um2,18561.5
narok_tad,descriptor_rate,1
narok_tad,die_area_um2,19781.6
narok_tad,excepted_endpoints,336
narok_tad,exceptions,17
narok_tad,hold_slack_ns,0.00907
narok_tad,max_delays_ns,10.889
narok_tad,period_ns,0.889
narok_tad,power_mw,103.34
narok_tad,setup_slack_ns,0.008631
narok_tad,synth_cells,38706
narok_tad,timed_endpoints,31019
narok_tad,wire_length_um,224042
