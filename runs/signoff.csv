name,figure,value
adj_resolver,bench_hit_latency_cycles,8
adj_resolver,bench_hit_window_cycles,2000
adj_resolver,bench_hit_window_lookups,2000
adj_resolver,bench_miss_rate_mps,114
adj_resolver,cell_area_um2,4529.82
adj_resolver,core_area_um2,36209.7
adj_resolver,die_area_um2,37324.8
adj_resolver,excepted_endpoints,8938
adj_resolver,exceptions,59
adj_resolver,hit_lookups_per_cycle,1
adj_resolver,hold_slack_ns,-0.010637
adj_resolver,max_delays_ns,0.889
adj_resolver,period_ns,0.889
adj_resolver,power_mw,107.334
adj_resolver,setup_slack_ns,-0.024999
adj_resolver,synth_cells,25430
adj_resolver,timed_endpoints,40123
adj_resolver,wire_length_um,348852
