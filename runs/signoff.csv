name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,994988
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3508
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.10795
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,70.162
kuduro_mcd,setup_slack_ns,0.636613
kuduro_mcd,synth_cells,34231
kuduro_mcd,timed_endpoints,43256
kuduro_mcd,wire_length_um,3.19137e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,995993
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3510
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.110601
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,70.2688
kuduro_mcd_eco,setup_slack_ns,0.413757
kuduro_mcd_eco,synth_cells,34232
kuduro_mcd_eco,timed_endpoints,43290
kuduro_mcd_eco,wire_length_um,3.21215e+06
