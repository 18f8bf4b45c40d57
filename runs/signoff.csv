name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,997156
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3520
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.105562
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,69.5471
kuduro_mcd,setup_slack_ns,0.528455
kuduro_mcd,synth_cells,34231
kuduro_mcd,timed_endpoints,43306
kuduro_mcd,wire_length_um,3.24236e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,998219
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3522
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.106799
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,69.6648
kuduro_mcd_eco,setup_slack_ns,0.530076
kuduro_mcd_eco,synth_cells,34232
kuduro_mcd_eco,timed_endpoints,43340
kuduro_mcd_eco,wire_length_um,3.26516e+06
