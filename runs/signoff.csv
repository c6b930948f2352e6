name,figure,value
tau,bench_cycles,179721
tau,bench_throughput_pct,99.91
tau,cell_area_um2,12765.6
tau,core_area_um2,46918.7
tau,die_area_um2,49238.7
tau,excepted_endpoints,352
tau,exceptions,14
tau,hold_slack_ns,0.006318
tau,max_delays_ns,0.68
tau,period_ns,0.68
tau,power_mw,155.041
tau,setup_slack_ns,0.01637
tau,synth_cells,67331
tau,timed_endpoints,78646
tau,wire_length_um,574553
tau_1600,bench_cycles,179721
tau_1600,bench_throughput_pct,99.91
tau_1600,cell_area_um2,12875.3
tau_1600,core_area_um2,46918.7
tau_1600,die_area_um2,49238.7
tau_1600,excepted_endpoints,352
tau_1600,exceptions,14
tau_1600,hold_slack_ns,0.004896
tau_1600,max_delays_ns,0.625
tau_1600,period_ns,0.625
tau_1600,power_mw,168.527
tau_1600,setup_slack_ns,0.006286
tau_1600,synth_cells,69585
tau_1600,timed_endpoints,78646
tau_1600,wire_length_um,566534
tau_1600_eco1,bench_cycles,179721
tau_1600_eco1,bench_throughput_pct,99.91
tau_1600_eco1,cell_area_um2,12948.7
tau_1600_eco1,core_area_um2,46918.7
tau_1600_eco1,die_area_um2,49238.7
tau_1600_eco1,excepted_endpoints,356
tau_1600_eco1,exceptions,14
tau_1600_eco1,hold_slack_ns,0.004896
tau_1600_eco1,max_delays_ns,0.625
tau_1600_eco1,period_ns,0.625
tau_1600_eco1,power_mw,169.164
tau_1600_eco1,setup_slack_ns,0.00565
tau_1600_eco1,synth_cells,69245
tau_1600_eco1,timed_endpoints,78786
tau_1600_eco1,wire_length_um,577916
tau_eco1,bench_cycles,179721
tau_eco1,bench_throughput_pct,99.91
tau_eco1,cell_area_um2,12836.4
tau_eco1,core_area_um2,46918.7
tau_eco1,die_area_um2,49238.7
tau_eco1,excepted_endpoints,356
tau_eco1,exceptions,14
tau_eco1,hold_slack_ns,0.006717
tau_eco1,max_delays_ns,0.68
tau_eco1,period_ns,0.68
tau_eco1,power_mw,155.603
tau_eco1,setup_slack_ns,0.01034
tau_eco1,synth_cells,66980
tau_eco1,timed_endpoints,78786
tau_eco1,wire_length_um,584646
tau_l4,bench_cycles,170027
tau_l4,bench_throughput_pct,99.9
tau_l4,cell_area_um2,16166.9
tau_l4,core_area_um2,52752.9
tau_l4,die_area_um2,55211.3
tau_l4,excepted_endpoints,352
tau_l4,exceptions,14
tau_l4,hold_slack_ns,0.004103
tau_l4,max_delays_ns,0.68
tau_l4,period_ns,0.68
tau_l4,power_mw,167.724
tau_l4,setup_slack_ns,0.01696
tau_l4,synth_cells,86347
tau_l4,timed_endpoints,97996
tau_l4,wire_length_um,675651
tau_l4_eco1,bench_cycles,170027
tau_l4_eco1,bench_throughput_pct,99.9
tau_l4_eco1,cell_area_um2,16224.3
tau_l4_eco1,core_area_um2,52752.9
tau_l4_eco1,die_area_um2,55211.3
tau_l4_eco1,excepted_endpoints,356
tau_l4_eco1,exceptions,14
tau_l4_eco1,hold_slack_ns,0.004827
tau_l4_eco1,max_delays_ns,0.68
tau_l4_eco1,period_ns,0.68
tau_l4_eco1,power_mw,168.217
tau_l4_eco1,setup_slack_ns,0.001416
tau_l4_eco1,synth_cells,85998
tau_l4_eco1,timed_endpoints,98136
tau_l4_eco1,wire_length_um,683804
