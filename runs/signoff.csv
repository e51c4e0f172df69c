name,figure,value
adj_resolver,bench_hit_latency_cycles,8
adj_resolver,bench_hit_window_cycles,2000
adj_resolver,bench_hit_window_lookups,2000
adj_resolver,bench_miss_rate_mps,114
adj_resolver,cell_area_um2,4554.21
adj_resolver,core_area_um2,36209.7
adj_resolver,die_area_um2,37324.8
adj_resolver,excepted_endpoints,3064
adj_resolver,exceptions,58
adj_resolver,hit_lookups_per_cycle,1
adj_resolver,hold_slack_ns,0.00828
adj_resolver,max_delays_ns,0.889
adj_resolver,period_ns,0.889
adj_resolver,power_mw,107.329
adj_resolver,setup_slack_ns,0.069602
adj_resolver,synth_cells,24656
adj_resolver,timed_endpoints,40121
adj_resolver,wire_length_um,381642
adj_resolver_1g125,bench_hit_latency_cycles,8
adj_resolver_1g125,bench_hit_window_cycles,2000
adj_resolver_1g125,bench_hit_window_lookups,2000
adj_resolver_1g125,bench_miss_rate_mps,114
adj_resolver_1g125,cell_area_um2,4586.5
adj_resolver_1g125,core_area_um2,36209.7
adj_resolver_1g125,die_area_um2,37324.8
adj_resolver_1g125,excepted_endpoints,2928
adj_resolver_1g125,exceptions,58
adj_resolver_1g125,hit_lookups_per_cycle,1
adj_resolver_1g125,hold_slack_ns,0.006942
adj_resolver_1g125,max_delays_ns,0.889
adj_resolver_1g125,period_ns,0.889
adj_resolver_1g125,power_mw,107.341
adj_resolver_1g125,setup_slack_ns,0.064172
adj_resolver_1g125,synth_cells,25244
adj_resolver_1g125,timed_endpoints,40617
adj_resolver_1g125,wire_length_um,363182
adj_resolver_1g25,bench_hit_latency_cycles,8
adj_resolver_1g25,bench_hit_window_cycles,2000
adj_resolver_1g25,bench_hit_window_lookups,2000
adj_resolver_1g25,bench_miss_rate_mps,114
adj_resolver_1g25,cell_area_um2,4599.9
adj_resolver_1g25,core_area_um2,36209.7
adj_resolver_1g25,die_area_um2,37324.8
adj_resolver_1g25,excepted_endpoints,3096
adj_resolver_1g25,exceptions,58
adj_resolver_1g25,hit_lookups_per_cycle,1
adj_resolver_1g25,hold_slack_ns,0.004495
adj_resolver_1g25,max_delays_ns,0.8
adj_resolver_1g25,period_ns,0.8
adj_resolver_1g25,power_mw,114.171
adj_resolver_1g25,setup_slack_ns,0.048564
adj_resolver_1g25,synth_cells,25874
adj_resolver_1g25,timed_endpoints,40617
adj_resolver_1g25,wire_length_um,367637
adj_resolver_eco,bench_hit_latency_cycles,8
adj_resolver_eco,bench_hit_window_cycles,2000
adj_resolver_eco,bench_hit_window_lookups,2000
adj_resolver_eco,bench_miss_rate_mps,114
adj_resolver_eco,cell_area_um2,4612.56
adj_resolver_eco,core_area_um2,36209.7
adj_resolver_eco,die_area_um2,37324.8
adj_resolver_eco,excepted_endpoints,3164
adj_resolver_eco,exceptions,58
adj_resolver_eco,hit_lookups_per_cycle,1
adj_resolver_eco,hold_slack_ns,0.008954
adj_resolver_eco,max_delays_ns,0.889
adj_resolver_eco,period_ns,0.889
adj_resolver_eco,power_mw,107.475
adj_resolver_eco,setup_slack_ns,0.062512
adj_resolver_eco,synth_cells,24815
adj_resolver_eco,timed_endpoints,40677
adj_resolver_eco,wire_length_um,392607
adj_resolver_eco2,bench_hit_latency_cycles,8
adj_resolver_eco2,bench_hit_window_cycles,2000
adj_resolver_eco2,bench_hit_window_lookups,2000
adj_resolver_eco2,bench_miss_rate_mps,114
adj_resolver_eco2,cell_area_um2,4645.14
adj_resolver_eco2,core_area_um2,36209.7
adj_resolver_eco2,die_area_um2,37324.8
adj_resolver_eco2,excepted_endpoints,3120
adj_resolver_eco2,exceptions,58
adj_resolver_eco2,hit_lookups_per_cycle,1
adj_resolver_eco2,hold_slack_ns,0.010118
adj_resolver_eco2,max_delays_ns,0.889
adj_resolver_eco2,period_ns,0.889
adj_resolver_eco2,power_mw,107.384
adj_resolver_eco2,setup_slack_ns,0.010953
adj_resolver_eco2,synth_cells,25925
adj_resolver_eco2,timed_endpoints,40611
adj_resolver_eco2,wire_length_um,426119
