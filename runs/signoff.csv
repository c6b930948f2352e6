name,figure,value
tau,bench_cycles,179721
tau,bench_throughput_pct,99.91
tau,cell_area_um2,12913.8
tau,core_area_um2,46918.7
tau,die_area_um2,49238.7
tau,excepted_endpoints,356
tau,exceptions,14
tau,hold_slack_ns,0.004784
tau,max_delays_ns,0.68
tau,period_ns,0.68
tau,power_mw,156.122
tau,setup_slack_ns,0.027173
tau,synth_cells,67616
tau,timed_endpoints,78786
tau,wire_length_um,567609
tau_1600,bench_cycles,179721
tau_1600,bench_throughput_pct,99.91
tau_1600,cell_area_um2,13084.6
tau_1600,core_area_um2,46918.7
tau_1600,die_area_um2,49238.7
tau_1600,excepted_endpoints,356
tau_1600,exceptions,14
tau_1600,hold_slack_ns,0.003086
tau_1600,max_delays_ns,0.625
tau_1600,period_ns,0.625
tau_1600,power_mw,169.818
tau_1600,setup_slack_ns,0.010493
tau_1600,synth_cells,69662
tau_1600,timed_endpoints,78786
tau_1600,wire_length_um,568763
tau_l4,bench_cycles,170027
tau_l4,bench_throughput_pct,99.9
tau_l4,cell_area_um2,16403.8
tau_l4,core_area_um2,52752.9
tau_l4,die_area_um2,55211.3
tau_l4,excepted_endpoints,356
tau_l4,exceptions,14
tau_l4,hold_slack_ns,0.006375
tau_l4,max_delays_ns,0.68
tau_l4,period_ns,0.68
tau_l4,power_mw,170.613
tau_l4,setup_slack_ns,0.014834
tau_l4,synth_cells,86656
tau_l4,timed_endpoints,98134
tau_l4,wire_length_um,672672
