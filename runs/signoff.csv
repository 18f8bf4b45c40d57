name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,1.01327e+06
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3476
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.110355
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,76.2961
kuduro_mcd,setup_slack_ns,0.807066
kuduro_mcd,synth_cells,34957
kuduro_mcd,timed_endpoints,43137
kuduro_mcd,wire_length_um,3.17606e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,1.01418e+06
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3478
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.110355
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,76.3938
kuduro_mcd_eco,setup_slack_ns,0.807053
kuduro_mcd_eco,synth_cells,34999
kuduro_mcd_eco,timed_endpoints,43171
kuduro_mcd_eco,wire_length_um,3.18905e+06
