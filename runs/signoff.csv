name,figure,value
adf_engine,bench_cycles_per_descriptor,2
adf_engine,bench_latency_cycles,26
adf_engine,bench_round_trip_cycles,10
adf_engine,bench_round_trip_spread_cycles,0
adf_engine,cell_area_um2,10367.8
adf_engine,core_area_um2,305039
adf_engine,die_area_um2,305795
adf_engine,excepted_endpoints,0
adf_engine,exceptions,1
adf_engine,hold_slack_ns,-0.002544
adf_engine,period_ns,0.84
adf_engine,power_mw,299.971
adf_engine,setup_slack_ns,-0.048906
adf_engine,synth_cells,42497
adf_engine,timed_endpoints,73468
adf_engine,wire_length_um,876906
adf_shard,bench_cycles_per_descriptor,2
adf_shard,bench_latency_cycles,26
adf_shard,bench_round_trip_cycles,10
adf_shard,bench_round_trip_spread_cycles,0
adf_shard,cell_area_um2,6401.8
adf_shard,core_area_um2,22842.8
adf_shard,die_area_um2,23141.8
adf_shard,excepted_endpoints,0
adf_shard,exceptions,1
adf_shard,hold_slack_ns,0.009859
adf_shard,period_ns,0.84
adf_shard,power_mw,33.7098
adf_shard,setup_slack_ns,0.001822
adf_shard,synth_cells,39279
adf_shard,timed_endpoints,30692
adf_shard,wire_length_um,483636
