name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,1.04909e+06
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3518
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.11852
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,71.8508
kuduro_mcd,setup_slack_ns,0.747006
kuduro_mcd,synth_cells,35150
kuduro_mcd,timed_endpoints,44470
kuduro_mcd,wire_length_um,3.29187e+06
kuduro_mcd_135,bench_mask_latency_cycles,10588
kuduro_mcd_135,bench_stream_cycles,78108
kuduro_mcd_135,cell_area_um2,1.05631e+06
kuduro_mcd_135,core_area_um2,3.51397e+06
kuduro_mcd_135,die_area_um2,3.59735e+06
kuduro_mcd_135,excepted_endpoints,3514
kuduro_mcd_135,exceptions,18
kuduro_mcd_135,hold_slack_ns,0.125176
kuduro_mcd_135,max_delays_ns,7.407
kuduro_mcd_135,multicycles,3
kuduro_mcd_135,period_ns,7.407
kuduro_mcd_135,power_mw,79.6821
kuduro_mcd_135,setup_slack_ns,0.234868
kuduro_mcd_135,synth_cells,35137
kuduro_mcd_135,timed_endpoints,44642
kuduro_mcd_135,wire_length_um,3.17967e+06
kuduro_mcd_135_eco,bench_mask_latency_cycles,10588
kuduro_mcd_135_eco,bench_stream_cycles,78108
kuduro_mcd_135_eco,cell_area_um2,1.05738e+06
kuduro_mcd_135_eco,core_area_um2,3.51397e+06
kuduro_mcd_135_eco,die_area_um2,3.59735e+06
kuduro_mcd_135_eco,excepted_endpoints,3516
kuduro_mcd_135_eco,exceptions,18
kuduro_mcd_135_eco,hold_slack_ns,0.125176
kuduro_mcd_135_eco,max_delays_ns,7.407
kuduro_mcd_135_eco,multicycles,3
kuduro_mcd_135_eco,period_ns,7.407
kuduro_mcd_135_eco,power_mw,79.8033
kuduro_mcd_135_eco,setup_slack_ns,0.159746
kuduro_mcd_135_eco,synth_cells,35141
kuduro_mcd_135_eco,timed_endpoints,44676
kuduro_mcd_135_eco,wire_length_um,3.20276e+06
kuduro_mcd_135_eco_metal,bench_mask_latency_cycles,10588
kuduro_mcd_135_eco_metal,bench_stream_cycles,78108
kuduro_mcd_135_eco_metal,cell_area_um2,1.05631e+06
kuduro_mcd_135_eco_metal,core_area_um2,3.51397e+06
kuduro_mcd_135_eco_metal,die_area_um2,3.59735e+06
kuduro_mcd_135_eco_metal,excepted_endpoints,3514
kuduro_mcd_135_eco_metal,exceptions,18
kuduro_mcd_135_eco_metal,hold_slack_ns,0.125176
kuduro_mcd_135_eco_metal,max_delays_ns,7.407
kuduro_mcd_135_eco_metal,multicycles,3
kuduro_mcd_135_eco_metal,period_ns,7.407
kuduro_mcd_135_eco_metal,power_mw,79.8103
kuduro_mcd_135_eco_metal,setup_slack_ns,0.066048
kuduro_mcd_135_eco_metal,synth_cells,35141
kuduro_mcd_135_eco_metal,timed_endpoints,44658
kuduro_mcd_135_eco_metal,wire_length_um,3.22068e+06
kuduro_mcd_4096,bench_mask_latency_cycles,20828
kuduro_mcd_4096,bench_stream_cycles,153884
kuduro_mcd_4096,cell_area_um2,1.119e+06
kuduro_mcd_4096,core_area_um2,4.89076e+06
kuduro_mcd_4096,die_area_um2,4.98888e+06
kuduro_mcd_4096,excepted_endpoints,3542
kuduro_mcd_4096,exceptions,18
kuduro_mcd_4096,hold_slack_ns,0.102746
kuduro_mcd_4096,max_delays_ns,8.333
kuduro_mcd_4096,multicycles,3
kuduro_mcd_4096,period_ns,8.333
kuduro_mcd_4096,power_mw,81.1597
kuduro_mcd_4096,setup_slack_ns,0.343149
kuduro_mcd_4096,synth_cells,36159
kuduro_mcd_4096,timed_endpoints,48303
kuduro_mcd_4096,wire_length_um,3.36693e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,1.05015e+06
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3520
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.118284
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,71.9455
kuduro_mcd_eco,setup_slack_ns,0.745875
kuduro_mcd_eco,synth_cells,35146
kuduro_mcd_eco,timed_endpoints,44504
kuduro_mcd_eco,wire_length_um,3.30961e+06
kuduro_mcd_eco_metal,bench_mask_latency_cycles,10588
kuduro_mcd_eco_metal,bench_stream_cycles,78108
kuduro_mcd_eco_metal,cell_area_um2,1.04909e+06
kuduro_mcd_eco_metal,core_area_um2,3.51397e+06
kuduro_mcd_eco_metal,die_area_um2,3.59735e+06
kuduro_mcd_eco_metal,excepted_endpoints,3518
kuduro_mcd_eco_metal,exceptions,18
kuduro_mcd_eco_metal,hold_slack_ns,0.118597
kuduro_mcd_eco_metal,max_delays_ns,8.333
kuduro_mcd_eco_metal,multicycles,3
kuduro_mcd_eco_metal,period_ns,8.333
kuduro_mcd_eco_metal,power_mw,71.954
kuduro_mcd_eco_metal,setup_slack_ns,0.233292
kuduro_mcd_eco_metal,synth_cells,35146
kuduro_mcd_eco_metal,timed_endpoints,44486
kuduro_mcd_eco_metal,wire_length_um,3.32397e+06
