name,figure,value
lbs_chip,bench_drive_cycles_per_sample,3
lbs_chip,bench_phase_latency_cycles,27
lbs_chip,bench_workload_end_ns,614979
lbs_chip,bench_workload_start_ns,282561
lbs_chip,cell_area_um2,570589
lbs_chip,core_area_um2,2.63325e+06
lbs_chip,die_area_um2,5.5885e+06
lbs_chip,excepted_endpoints,1528
lbs_chip,exceptions,26
lbs_chip,hold_slack_ns,0.060161
lbs_chip,max_delays_ns,49
lbs_chip,multicycles,18
lbs_chip,period_ns,8.474
lbs_chip,phase_latency_spread_cycles,0
lbs_chip,power_mw,56.5413
lbs_chip,setup_slack_ns,0
lbs_chip,synth_cells,36761
lbs_chip,timed_endpoints,36381
lbs_chip,wire_length_um,1.87726e+06
