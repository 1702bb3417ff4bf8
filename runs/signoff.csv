name,figure,value
awg,bench_latency_cycles,18
awg,bench_samples_per_cycle,4
awg,bench_sustained_end_ns,13817.4
awg,bench_sustained_start_ns,5026.2
awg,cell_area_um2,7822.72
awg,core_area_um2,24056.2
awg,die_area_um2,24744.7
awg,excepted_endpoints,1882
awg,exceptions,48
awg,hold_slack_ns,0.00421
awg,latency_spread_cycles,0
awg,max_delays_ns,12.9061
awg,period_ns,0.888889
awg,power_mw,86.1577
awg,setup_slack_ns,0.007609
awg,synth_cells,52189
awg,timed_endpoints,36616
awg,wire_length_um,286600
