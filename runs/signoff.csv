name,figure,value
awg,bench_latency_cycles,18
awg,bench_samples_per_cycle,4
awg,bench_sustained_end_ns,13817.4
awg,bench_sustained_start_ns,5026.2
awg,cell_area_um2,7954.25
awg,core_area_um2,24056.2
awg,die_area_um2,24744.7
awg,excepted_endpoints,1990
awg,exceptions,50
awg,hold_slack_ns,0.001185
awg,latency_spread_cycles,0
awg,max_delays_ns,12.9061
awg,period_ns,0.888889
awg,power_mw,85.9928
awg,setup_slack_ns,0.005795
awg,synth_cells,53859
awg,timed_endpoints,36685
awg,wire_length_um,296469
awg-1.1,bench_latency_cycles,18
awg-1.1,bench_samples_per_cycle,4
awg-1.1,bench_sustained_end_ns,13817.4
awg-1.1,bench_sustained_start_ns,5026.2
awg-1.1,cell_area_um2,7824.66
awg-1.1,core_area_um2,24056.2
awg-1.1,die_area_um2,24744.7
awg-1.1,excepted_endpoints,1882
awg-1.1,exceptions,48
awg-1.1,hold_slack_ns,0.003815
awg-1.1,latency_spread_cycles,0
awg-1.1,max_delays_ns,12.9061
awg-1.1,period_ns,0.888889
awg-1.1,power_mw,86.1596
awg-1.1,setup_slack_ns,0.007609
awg-1.1,synth_cells,52746
awg-1.1,timed_endpoints,36616
awg-1.1,wire_length_um,287503
awg-1.2,bench_latency_cycles,18
awg-1.2,bench_samples_per_cycle,4
awg-1.2,bench_sustained_end_ns,13817.4
awg-1.2,bench_sustained_start_ns,5026.2
awg-1.2,cell_area_um2,7824.66
awg-1.2,core_area_um2,24056.2
awg-1.2,die_area_um2,24744.7
awg-1.2,excepted_endpoints,1882
awg-1.2,exceptions,48
awg-1.2,hold_slack_ns,0.003815
awg-1.2,latency_spread_cycles,0
awg-1.2,max_delays_ns,12.9061
awg-1.2,period_ns,0.888889
awg-1.2,power_mw,86.1599
awg-1.2,setup_slack_ns,0.007609
awg-1.2,synth_cells,52746
awg-1.2,timed_endpoints,36616
awg-1.2,wire_length_um,287505
