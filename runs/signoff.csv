name,figure,value
wseg,bench_descriptors_per_kcycle,999.8
wseg,bench_lanes,8
wseg,bench_latency_cycles,13
wseg,bench_workload_end_ns,11729
wseg,bench_workload_start_ns,4913
wseg,cell_area_um2,20236.8
wseg,core_area_um2,69491.3
wseg,die_area_um2,71603.9
wseg,excepted_endpoints,58354
wseg,exceptions,5
wseg,hold_slack_ns,0.006775
wseg,lane_throughput_pct,99.98
wseg,max_delays_ns,14.851
wseg,period_ns,0.851
wseg,power_mw,140.321
wseg,setup_slack_ns,0.038127
wseg,synth_cells,96250
wseg,timed_endpoints,148403
wseg,wire_length_um,1.62663e+06
wseg_eco,bench_descriptors_per_kcycle,999.8
wseg_eco,bench_lanes,8
wseg_eco,bench_latency_cycles,13
wseg_eco,bench_workload_end_ns,11729
wseg_eco,bench_workload_start_ns,4913
wseg_eco,cell_area_um2,20371.1
wseg_eco,core_area_um2,69491.3
wseg_eco,die_area_um2,71603.9
wseg_eco,excepted_endpoints,332
wseg_eco,exceptions,6
wseg_eco,hold_slack_ns,0.00734
wseg_eco,lane_throughput_pct,99.98
wseg_eco,max_delays_ns,14.851
wseg_eco,period_ns,0.851
wseg_eco,power_mw,140.294
wseg_eco,setup_slack_ns,0.042922
wseg_eco,synth_cells,96826
wseg_eco,timed_endpoints,119392
wseg_eco,wire_length_um,1.63287e+06
