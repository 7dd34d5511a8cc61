name,figure,value
midleton_cal_asap7,bench_latency_cycles,8
midleton_cal_asap7,bench_samples_per_cycle,2
midleton_cal_asap7,bench_steady_from_ns,1150
midleton_cal_asap7,bench_steady_to_ns,14485
midleton_cal_asap7,cell_area_um2,3730.83
midleton_cal_asap7,core_area_um2,6143.81
midleton_cal_asap7,die_area_um2,6317.78
midleton_cal_asap7,excepted_endpoints,5804
midleton_cal_asap7,exceptions,8
midleton_cal_asap7,hold_slack_ns,0.010686
midleton_cal_asap7,latency_spread_cycles,0
midleton_cal_asap7,max_delays_ns,0.889
midleton_cal_asap7,period_ns,0.889
midleton_cal_asap7,power_mw,13.0758
midleton_cal_asap7,setup_slack_ns,0.035614
midleton_cal_asap7,synth_cells,21238
midleton_cal_asap7,timed_endpoints,18838
midleton_cal_asap7,utilization_of_core_pct,60.7251
midleton_cal_asap7,wire_length_um,144277
midleton_cal_asap7_fast,bench_latency_cycles,8
midleton_cal_asap7_fast,bench_samples_per_cycle,2
midleton_cal_asap7_fast,bench_steady_from_ns,1133
midleton_cal_asap7_fast,bench_steady_to_ns,13133
midleton_cal_asap7_fast,cell_area_um2,3762.98
midleton_cal_asap7_fast,core_area_um2,6143.81
midleton_cal_asap7_fast,die_area_um2,6317.78
midleton_cal_asap7_fast,excepted_endpoints,5804
midleton_cal_asap7_fast,exceptions,8
midleton_cal_asap7_fast,hold_slack_ns,0.011107
midleton_cal_asap7_fast,latency_spread_cycles,0
midleton_cal_asap7_fast,max_delays_ns,0.8
midleton_cal_asap7_fast,period_ns,0.8
midleton_cal_asap7_fast,power_mw,14.7145
midleton_cal_asap7_fast,setup_slack_ns,0.031816
midleton_cal_asap7_fast,synth_cells,21633
midleton_cal_asap7_fast,timed_endpoints,18838
midleton_cal_asap7_fast,utilization_of_core_pct,61.2484
midleton_cal_asap7_fast,wire_length_um,137451
midleton_cal_asap7_sat,bench_latency_cycles,8
midleton_cal_asap7_sat,bench_samples_per_cycle,2
midleton_cal_asap7_sat,bench_steady_from_ns,1150
midleton_cal_asap7_sat,bench_steady_to_ns,14485
midleton_cal_asap7_sat,cell_area_um2,3805.51
midleton_cal_asap7_sat,core_area_um2,6143.81
midleton_cal_asap7_sat,die_area_um2,6317.78
midleton_cal_asap7_sat,excepted_endpoints,5796
midleton_cal_asap7_sat,exceptions,8
midleton_cal_asap7_sat,hold_slack_ns,0.010071
midleton_cal_asap7_sat,latency_spread_cycles,0
midleton_cal_asap7_sat,max_delays_ns,0.889
midleton_cal_asap7_sat,period_ns,0.889
midleton_cal_asap7_sat,power_mw,13.6187
midleton_cal_asap7_sat,setup_slack_ns,0.027477
midleton_cal_asap7_sat,synth_cells,21729
midleton_cal_asap7_sat,timed_endpoints,18830
midleton_cal_asap7_sat,wire_length_um,152605
midleton_cal_sg13g2,bench_latency_cycles,8
midleton_cal_sg13g2,bench_samples_per_cycle,2
midleton_cal_sg13g2,bench_steady_from_ns,2064
midleton_cal_sg13g2,bench_steady_to_ns,83964
midleton_cal_sg13g2,cell_area_um2,567430
midleton_cal_sg13g2,core_area_um2,919797
midleton_cal_sg13g2,die_area_um2,962690
midleton_cal_sg13g2,excepted_endpoints,5808
midleton_cal_sg13g2,exceptions,8
midleton_cal_sg13g2,hold_slack_ns,0.075029
midleton_cal_sg13g2,latency_spread_cycles,0
midleton_cal_sg13g2,max_delays_ns,5.46
midleton_cal_sg13g2,period_ns,5.46
midleton_cal_sg13g2,power_mw,62.0897
midleton_cal_sg13g2,setup_slack_ns,0.232238
midleton_cal_sg13g2,synth_cells,28533
midleton_cal_sg13g2,timed_endpoints,18840
midleton_cal_sg13g2,utilization_of_core_pct,61.6908
midleton_cal_sg13g2,wire_length_um,1.88634e+06
midleton_cal_sg13g2_sat,bench_latency_cycles,8
midleton_cal_sg13g2_sat,bench_samples_per_cycle,2
midleton_cal_sg13g2_sat,bench_steady_from_ns,2064
midleton_cal_sg13g2_sat,bench_steady_to_ns,83964
midleton_cal_sg13g2_sat,cell_area_um2,581657
midleton_cal_sg13g2_sat,core_area_um2,919797
midleton_cal_sg13g2_sat,die_area_um2,962690
midleton_cal_sg13g2_sat,excepted_endpoints,5796
midleton_cal_sg13g2_sat,exceptions,8
midleton_cal_sg13g2_sat,hold_slack_ns,0.071392
midleton_cal_sg13g2_sat,latency_spread_cycles,0
midleton_cal_sg13g2_sat,max_delays_ns,5.46
midleton_cal_sg13g2_sat,period_ns,5.46
midleton_cal_sg13g2_sat,power_mw,65.2725
midleton_cal_sg13g2_sat,setup_slack_ns,0.092602
midleton_cal_sg13g2_sat,synth_cells,29139
midleton_cal_sg13g2_sat,timed_endpoints,18830
midleton_cal_sg13g2_sat,wire_length_um,1.99904e+06
