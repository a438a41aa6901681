name,figure,value
skua_lane,bench_cycles,16020
skua_lane,bench_drop_ppm,0
skua_lane,bench_latency_cycles,10
skua_lane,bench_samples_per_cycle,4
skua_lane,bench_workload_end_ns,134184
skua_lane,bench_workload_start_ns,6024
skua_lane,cell_area_um2,403784
skua_lane,core_area_um2,1.68966e+06
skua_lane,die_area_um2,1.71782e+06
skua_lane,excepted_endpoints,148
skua_lane,exceptions,6
skua_lane,hold_slack_ns,0.089788
skua_lane,max_delays_ns,48
skua_lane,period_ns,8
skua_lane,power_mw,20.5818
skua_lane,setup_slack_ns,0.344739
skua_lane,synth_cells,13824
skua_lane,timed_endpoints,24826
skua_lane,wire_length_um,1.59497e+06
skua_ldm,bench_cycles,16020
skua_ldm,bench_drop_ppm,0
skua_ldm,bench_latency_cycles,10
skua_ldm,bench_samples_per_cycle,4
skua_ldm,bench_workload_end_ns,134184
skua_ldm,bench_workload_start_ns,6024
skua_ldm,cell_area_um2,610781
skua_ldm,core_area_um2,8.33275e+06
skua_ldm,die_area_um2,8.46067e+06
skua_ldm,excepted_endpoints,12868
skua_ldm,exceptions,12
skua_ldm,hold_slack_ns,0.067605
skua_ldm,max_delays_ns,48
skua_ldm,period_ns,8
skua_ldm,power_mw,99.8084
skua_ldm,setup_slack_ns,0.727037
skua_ldm,synth_cells,19371
skua_ldm,timed_endpoints,37653
skua_ldm,wire_length_um,2.5624e+06
skua_ldm_eco,bench_cycles,16020
skua_ldm_eco,bench_drop_ppm,0
skua_ldm_eco,bench_latency_cycles,10
skua_ldm_eco,bench_samples_per_cycle,4
skua_ldm_eco,bench_workload_end_ns,134184
skua_ldm_eco,bench_workload_start_ns,6024
skua_ldm_eco,cell_area_um2,616286
skua_ldm_eco,core_area_um2,8.33275e+06
skua_ldm_eco,die_area_um2,8.46067e+06
skua_ldm_eco,excepted_endpoints,12866
skua_ldm_eco,exceptions,12
skua_ldm_eco,hold_slack_ns,0.072041
skua_ldm_eco,max_delays_ns,48
skua_ldm_eco,period_ns,8
skua_ldm_eco,power_mw,100.138
skua_ldm_eco,setup_slack_ns,1.05296
skua_ldm_eco,synth_cells,19404
skua_ldm_eco,timed_endpoints,37637
skua_ldm_eco,wire_length_um,2.50011e+06
