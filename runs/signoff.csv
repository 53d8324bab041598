name,figure,value
l2s,bench_config_wait_cycles,4
l2s,bench_epoch_wait_cycles,6
l2s,bench_fill_stall_cycles,6
l2s,bench_hit_latency_cycles,5
l2s,bench_partial_write_bytes_per_cycle,32
l2s,bench_read_bytes_per_cycle,64
l2s,bench_south_wait_cycles,10
l2s,bench_walk_cycles,524
l2s,bench_write_bytes_per_cycle,64
l2s,cell_area_um2,13302.2
l2s,core_area_um2,79135.2
l2s,die_area_um2,80457.8
l2s,excepted_endpoints,46282
l2s,exceptions,9
l2s,hold_slack_ns,0.011281
l2s,max_delays_ns,0.9375
l2s,period_ns,0.9375
l2s,power_mw,125.279
l2s,setup_slack_ns,0.019003
l2s,synth_cells,57243
l2s,timed_endpoints,112029
l2s,wire_length_um,1.11566e+06
l2s_eco1,bench_config_wait_cycles,4
l2s_eco1,bench_epoch_wait_cycles,6
l2s_eco1,bench_fill_stall_cycles,6
l2s_eco1,bench_hit_latency_cycles,5
l2s_eco1,bench_partial_write_bytes_per_cycle,32
l2s_eco1,bench_read_bytes_per_cycle,64
l2s_eco1,bench_south_wait_cycles,12
l2s_eco1,bench_walk_cycles,524
l2s_eco1,bench_write_bytes_per_cycle,64
l2s_eco1,cell_area_um2,13117.3
l2s_eco1,core_area_um2,79135.2
l2s_eco1,die_area_um2,80457.8
l2s_eco1,excepted_endpoints,46274
l2s_eco1,exceptions,9
l2s_eco1,hold_slack_ns,0.01016
l2s_eco1,max_delays_ns,0.9375
l2s_eco1,period_ns,0.9375
l2s_eco1,power_mw,124.502
l2s_eco1,setup_slack_ns,0.017404
l2s_eco1,synth_cells,56676
l2s_eco1,timed_endpoints,112009
l2s_eco1,wire_length_um,1.11696e+06
