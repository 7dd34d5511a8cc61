name,figure,value
midleton_cal_asap7,bench_latency_cycles,8
midleton_cal_asap7,bench_samples_per_cycle,2
midleton_cal_asap7,bench_steady_from_ns,1150
midleton_cal_asap7,bench_steady_to_ns,14485
midleton_cal_asap7,cell_area_um2,3792.64
midleton_cal_asap7,core_area_um2,6143.81
midleton_cal_asap7,die_area_um2,6317.78
midleton_cal_asap7,excepted_endpoints,5736
midleton_cal_asap7,exceptions,8
midleton_cal_asap7,hold_slack_ns,0.010069
midleton_cal_asap7,latency_spread_cycles,0
midleton_cal_asap7,max_delays_ns,0.889
midleton_cal_asap7,period_ns,0.889
midleton_cal_asap7,power_mw,13.5734
midleton_cal_asap7,setup_slack_ns,0.023703
midleton_cal_asap7,synth_cells,21280
midleton_cal_asap7,timed_endpoints,18770
midleton_cal_asap7,wire_length_um,151112
midleton_cal_sg13g2,bench_latency_cycles,8
midleton_cal_sg13g2,bench_samples_per_cycle,2
midleton_cal_sg13g2,bench_steady_from_ns,2064
midleton_cal_sg13g2,bench_steady_to_ns,83964
midleton_cal_sg13g2,cell_area_um2,579576
midleton_cal_sg13g2,core_area_um2,919797
midleton_cal_sg13g2,die_area_um2,962690
midleton_cal_sg13g2,excepted_endpoints,5736
midleton_cal_sg13g2,exceptions,8
midleton_cal_sg13g2,hold_slack_ns,0.071391
midleton_cal_sg13g2,latency_spread_cycles,0
midleton_cal_sg13g2,max_delays_ns,5.46
midleton_cal_sg13g2,period_ns,5.46
midleton_cal_sg13g2,power_mw,65.0536
midleton_cal_sg13g2,setup_slack_ns,0.330088
midleton_cal_sg13g2,synth_cells,29126
midleton_cal_sg13g2,timed_endpoints,18770
midleton_cal_sg13g2,wire_length_um,1.98037e+06
