name,figure,value
kimberley_mic,bench_latency_cycles,48
kimberley_mic,bench_mbist_cycles,3361
kimberley_mic,bench_results_per_crossing,16
kimberley_mic,bench_steady_from_ns,10553.7
kimberley_mic,bench_steady_to_ns,13048.5
kimberley_mic,cell_area_um2,6084.8
kimberley_mic,core_area_um2,211334
kimberley_mic,die_area_um2,213454
kimberley_mic,excepted_endpoints,158
kimberley_mic,exceptions,16
kimberley_mic,hold_slack_ns,0.004765
kimberley_mic,max_delays_ns,0.693
kimberley_mic,period_ns,0.693
kimberley_mic,power_mw,508.349
kimberley_mic,setup_slack_ns,0.002723
kimberley_mic,synth_cells,20265
kimberley_mic,timed_endpoints,68245
kimberley_mic,wire_length_um,551311
mic_extrap,bench_latency_cycles,48
mic_extrap,bench_mbist_cycles,3361
mic_extrap,bench_results_per_crossing,16
mic_extrap,bench_steady_from_ns,10553.7
mic_extrap,bench_steady_to_ns,13048.5
mic_extrap,cell_area_um2,1859.42
mic_extrap,core_area_um2,5820.72
mic_extrap,die_area_um2,6198.4
mic_extrap,excepted_endpoints,888
mic_extrap,exceptions,12
mic_extrap,hold_slack_ns,0.004371
mic_extrap,max_delays_ns,0.693
mic_extrap,period_ns,0.693
mic_extrap,power_mw,17.9842
mic_extrap,setup_slack_ns,0.036178
mic_extrap,synth_cells,9385
mic_extrap,timed_endpoints,18780
mic_extrap,wire_length_um,51034.8
mic_sector,bench_latency_cycles,48
mic_sector,bench_mbist_cycles,3361
mic_sector,bench_results_per_crossing,16
mic_sector,bench_steady_from_ns,10553.7
mic_sector,bench_steady_to_ns,13048.5
mic_sector,cell_area_um2,11480.7
mic_sector,core_area_um2,33978.4
mic_sector,die_area_um2,34856.9
mic_sector,excepted_endpoints,300
mic_sector,exceptions,16
mic_sector,hold_slack_ns,0.000861
mic_sector,max_delays_ns,1.093
mic_sector,period_ns,0.693
mic_sector,power_mw,115.259
mic_sector,setup_slack_ns,0.008531
mic_sector,synth_cells,53362
mic_sector,timed_endpoints,104235
mic_sector,wire_length_um,694003
