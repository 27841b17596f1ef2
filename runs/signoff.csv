name,figure,value
match_engine,bench_backlog_end_cycles,58
match_engine,bench_backlog_port_cycles,69
match_engine,bench_cycles,35589
match_engine,bench_lane_bytes_per_cycle,1
match_engine,bench_lane_rate_between_waits,1
match_engine,bench_latency_cycles,48
match_engine,bench_latency_spread_cycles,0
match_engine,bench_port_held_cycles,9342
match_engine,bench_rehash_drops,1304
match_engine,bench_restore_cycles,1318
match_engine,cell_area_um2,6784.42
match_engine,core_area_um2,127461
match_engine,die_area_um2,129103
match_engine,excepted_endpoints,1628
match_engine,exceptions,18
match_engine,hold_slack_ns,0.010321
match_engine,max_delays_ns,2.159
match_engine,period_ns,0.909
match_engine,power_mw,423.434
match_engine,setup_slack_ns,0.002707
match_engine,synth_cells,34566
match_engine,timed_endpoints,39420
match_engine,wire_length_um,783573
match_lane,bench_backlog_end_cycles,58
match_lane,bench_backlog_port_cycles,69
match_lane,bench_cycles,35589
match_lane,bench_lane_bytes_per_cycle,1
match_lane,bench_lane_rate_between_waits,1
match_lane,bench_latency_cycles,48
match_lane,bench_latency_spread_cycles,0
match_lane,bench_port_held_cycles,9342
match_lane,bench_rehash_drops,1304
match_lane,bench_restore_cycles,1318
match_lane,cell_area_um2,5258.8
match_lane,core_area_um2,18379.5
match_lane,die_area_um2,18676.1
match_lane,excepted_endpoints,0
match_lane,exceptions,2
match_lane,hold_slack_ns,0.00955
match_lane,period_ns,0.909
match_lane,power_mw,91.3842
match_lane,setup_slack_ns,0.026802
match_lane,synth_cells,26124
match_lane,timed_endpoints,32256
match_lane,wire_length_um,332665
