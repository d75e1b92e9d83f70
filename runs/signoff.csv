name,figure,value
mic_extrap,bench_latency_cycles,48
mic_extrap,bench_mbist_cycles,3361
mic_extrap,bench_results_per_crossing,16
mic_extrap,bench_steady_from_ns,10553.7
mic_extrap,bench_steady_to_ns,13048.5
mic_extrap,cell_area_um2,1835.61
mic_extrap,core_area_um2,5749.04
mic_extrap,die_area_um2,6126.45
mic_extrap,excepted_endpoints,888
mic_extrap,exceptions,12
mic_extrap,hold_slack_ns,0.007783
mic_extrap,max_delays_ns,0.693
mic_extrap,period_ns,0.693
mic_extrap,power_mw,17.9458
mic_extrap,setup_slack_ns,0.051892
mic_extrap,synth_cells,9438
mic_extrap,timed_endpoints,18762
mic_extrap,wire_length_um,49801.1
