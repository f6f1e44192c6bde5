name,figure,value
tapiolite,bench_decomp_only_tile_cycles,256
tapiolite,bench_decomp_tile_cycles,256
tapiolite,bench_fill_to_pair_cycles,11
tapiolite,bench_load_end_ns,4737
tapiolite,bench_load_start_ns,397.8
tapiolite,bench_next_fill_to_pair_cycles,9
tapiolite,bench_stalled_next_fill_to_pair_cycles,9
tapiolite,bench_tile_cycles,384
tapiolite,cell_area_um2,10934.8
tapiolite,core_area_um2,45137.1
tapiolite,die_area_um2,46675.4
tapiolite,excepted_endpoints,566
tapiolite,exceptions,18
tapiolite,hold_slack_ns,0.002667
tapiolite,max_delays_ns,10.889
tapiolite,period_ns,0.889
tapiolite,power_mw,74.0033
tapiolite,setup_slack_ns,0.006342
tapiolite,synth_cells,62819
tapiolite,timed_endpoints,44916
tapiolite,wire_length_um,700423
