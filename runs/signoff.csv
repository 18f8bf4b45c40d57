name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,997104
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3436
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.079249
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,80.0954
kuduro_mcd,setup_slack_ns,0.496454
kuduro_mcd,synth_cells,34868
kuduro_mcd,timed_endpoints,43017
kuduro_mcd,wire_length_um,3.25476e+06
