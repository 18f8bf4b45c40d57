name,figure,value
kuduro_mcd,bench_mask_latency_cycles,10588
kuduro_mcd,bench_stream_cycles,78108
kuduro_mcd,cell_area_um2,1.02524e+06
kuduro_mcd,core_area_um2,3.51397e+06
kuduro_mcd,die_area_um2,3.59735e+06
kuduro_mcd,excepted_endpoints,3528
kuduro_mcd,exceptions,18
kuduro_mcd,hold_slack_ns,0.125713
kuduro_mcd,max_delays_ns,8.333
kuduro_mcd,multicycles,3
kuduro_mcd,period_ns,8.333
kuduro_mcd,power_mw,71.4663
kuduro_mcd,setup_slack_ns,0.699652
kuduro_mcd,synth_cells,34231
kuduro_mcd,timed_endpoints,43416
kuduro_mcd,wire_length_um,3.19856e+06
kuduro_mcd_135,bench_mask_latency_cycles,10588
kuduro_mcd_135,bench_stream_cycles,78108
kuduro_mcd_135,cell_area_um2,1.0277e+06
kuduro_mcd_135,core_area_um2,3.51397e+06
kuduro_mcd_135,die_area_um2,3.59735e+06
kuduro_mcd_135,excepted_endpoints,3536
kuduro_mcd_135,exceptions,18
kuduro_mcd_135,hold_slack_ns,0.130581
kuduro_mcd_135,max_delays_ns,7.407
kuduro_mcd_135,multicycles,3
kuduro_mcd_135,period_ns,7.407
kuduro_mcd_135,power_mw,80.2911
kuduro_mcd_135,setup_slack_ns,0.213488
kuduro_mcd_135,synth_cells,34237
kuduro_mcd_135,timed_endpoints,43614
kuduro_mcd_135,wire_length_um,3.09714e+06
kuduro_mcd_135_eco,bench_mask_latency_cycles,10588
kuduro_mcd_135_eco,bench_stream_cycles,78108
kuduro_mcd_135_eco,cell_area_um2,1.02871e+06
kuduro_mcd_135_eco,core_area_um2,3.51397e+06
kuduro_mcd_135_eco,die_area_um2,3.59735e+06
kuduro_mcd_135_eco,excepted_endpoints,3538
kuduro_mcd_135_eco,exceptions,18
kuduro_mcd_135_eco,hold_slack_ns,0.130581
kuduro_mcd_135_eco,max_delays_ns,7.407
kuduro_mcd_135_eco,multicycles,3
kuduro_mcd_135_eco,period_ns,7.407
kuduro_mcd_135_eco,power_mw,80.4044
kuduro_mcd_135_eco,setup_slack_ns,0.205048
kuduro_mcd_135_eco,synth_cells,34242
kuduro_mcd_135_eco,timed_endpoints,43648
kuduro_mcd_135_eco,wire_length_um,3.11639e+06
kuduro_mcd_135_eco_metal,bench_mask_latency_cycles,10588
kuduro_mcd_135_eco_metal,bench_stream_cycles,78108
kuduro_mcd_135_eco_metal,cell_area_um2,1.0277e+06
kuduro_mcd_135_eco_metal,core_area_um2,3.51397e+06
kuduro_mcd_135_eco_metal,die_area_um2,3.59735e+06
kuduro_mcd_135_eco_metal,excepted_endpoints,3536
kuduro_mcd_135_eco_metal,exceptions,18
kuduro_mcd_135_eco_metal,hold_slack_ns,0.130668
kuduro_mcd_135_eco_metal,max_delays_ns,7.407
kuduro_mcd_135_eco_metal,multicycles,3
kuduro_mcd_135_eco_metal,period_ns,7.407
kuduro_mcd_135_eco_metal,power_mw,80.4156
kuduro_mcd_135_eco_metal,setup_slack_ns,0.150915
kuduro_mcd_135_eco_metal,synth_cells,34242
kuduro_mcd_135_eco_metal,timed_endpoints,43630
kuduro_mcd_135_eco_metal,wire_length_um,3.13483e+06
kuduro_mcd_4096,bench_mask_latency_cycles,20828
kuduro_mcd_4096,bench_stream_cycles,153884
kuduro_mcd_4096,cell_area_um2,1.09036e+06
kuduro_mcd_4096,core_area_um2,4.89076e+06
kuduro_mcd_4096,die_area_um2,4.98888e+06
kuduro_mcd_4096,excepted_endpoints,3566
kuduro_mcd_4096,exceptions,18
kuduro_mcd_4096,hold_slack_ns,0.130813
kuduro_mcd_4096,max_delays_ns,8.333
kuduro_mcd_4096,multicycles,3
kuduro_mcd_4096,period_ns,8.333
kuduro_mcd_4096,power_mw,80.6809
kuduro_mcd_4096,setup_slack_ns,0.444381
kuduro_mcd_4096,synth_cells,35394
kuduro_mcd_4096,timed_endpoints,47279
kuduro_mcd_4096,wire_length_um,3.303e+06
kuduro_mcd_eco,bench_mask_latency_cycles,10588
kuduro_mcd_eco,bench_stream_cycles,78108
kuduro_mcd_eco,cell_area_um2,1.0262e+06
kuduro_mcd_eco,core_area_um2,3.51397e+06
kuduro_mcd_eco,die_area_um2,3.59735e+06
kuduro_mcd_eco,excepted_endpoints,3530
kuduro_mcd_eco,exceptions,18
kuduro_mcd_eco,hold_slack_ns,0.125713
kuduro_mcd_eco,max_delays_ns,8.333
kuduro_mcd_eco,multicycles,3
kuduro_mcd_eco,period_ns,8.333
kuduro_mcd_eco,power_mw,71.5651
kuduro_mcd_eco,setup_slack_ns,0.702316
kuduro_mcd_eco,synth_cells,34232
kuduro_mcd_eco,timed_endpoints,43450
kuduro_mcd_eco,wire_length_um,3.21353e+06
kuduro_mcd_eco_metal,bench_mask_latency_cycles,10588
kuduro_mcd_eco_metal,bench_stream_cycles,78108
kuduro_mcd_eco_metal,cell_area_um2,1.02524e+06
kuduro_mcd_eco_metal,core_area_um2,3.51397e+06
kuduro_mcd_eco_metal,die_area_um2,3.59735e+06
kuduro_mcd_eco_metal,excepted_endpoints,3528
kuduro_mcd_eco_metal,exceptions,18
kuduro_mcd_eco_metal,hold_slack_ns,0.125718
kuduro_mcd_eco_metal,max_delays_ns,8.333
kuduro_mcd_eco_metal,multicycles,3
kuduro_mcd_eco_metal,period_ns,8.333
kuduro_mcd_eco_metal,power_mw,71.5757
kuduro_mcd_eco_metal,setup_slack_ns,0.485127
kuduro_mcd_eco_metal,synth_cells,34232
kuduro_mcd_eco_metal,timed_endpoints,43432
kuduro_mcd_eco_metal,wire_length_um,3.22826e+06
