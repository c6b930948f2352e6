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
