name,figure,value
l2s,bench_hit_latency_cycles,5
l2s,bench_partial_write_bytes_per_cycle,32
l2s,bench_read_bytes_per_cycle,64
l2s,bench_walk_cycles,523
l2s,bench_write_bytes_per_cycle,64
l2s,cell_area_um2,14347.5
l2s,core_area_um2,79135.2
l2s,die_area_um2,80457.8
l2s,excepted_endpoints,46192
l2s,exceptions,9
l2s,hold_slack_ns,0.004893
l2s,max_delays_ns,0.9375
l2s,period_ns,0.9375
l2s,power_mw,134.209
l2s,setup_slack_ns,0.040193
l2s,synth_cells,58488
l2s,timed_endpoints,111888
l2s,wire_length_um,1.12503e+06
