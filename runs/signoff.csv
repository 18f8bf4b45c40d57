name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,1.01398e+06
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3528
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.119875
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,71.3827
kuduro_mcd,setup_slack_ns,0.590934
kuduro_mcd,synth_cells,34231
kuduro_mcd,timed_endpoints,43418
kuduro_mcd,wire_length_um,3.19882e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,1.01496e+06
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3530
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.12175
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,71.4922
kuduro_mcd_eco,setup_slack_ns,0.584913
kuduro_mcd_eco,synth_cells,34232
kuduro_mcd_eco,timed_endpoints,43452
kuduro_mcd_eco,wire_length_um,3.21811e+06
kuduro_mcd_eco_metal,bench_mask_latency_cycles,10588
kuduro_mcd_eco_metal,bench_stream_cycles,78108
kuduro_mcd_eco_metal,cell_area_um2,1.01398e+06
kuduro_mcd_eco_metal,core_area_um2,3.51397e+06
kuduro_mcd_eco_metal,die_area_um2,3.59735e+06
kuduro_mcd_eco_metal,excepted_endpoints,3528
kuduro_mcd_eco_metal,exceptions,18
kuduro_mcd_eco_metal,hold_slack_ns,0.120019
kuduro_mcd_eco_metal,max_delays_ns,8.333
kuduro_mcd_eco_metal,multicycles,3
kuduro_mcd_eco_metal,period_ns,8.333
kuduro_mcd_eco_metal,power_mw,71.4856
kuduro_mcd_eco_metal,setup_slack_ns,0.46052
kuduro_mcd_eco_metal,synth_cells,34232
kuduro_mcd_eco_metal,timed_endpoints,43434
kuduro_mcd_eco_metal,wire_length_um,3.23085e+06
