name,figure,value
nrt_shard,bench_latency_cycles,11
nrt_shard,bench_lookup_rate_gps,1.0604
nrt_shard,cell_area_um2,815.08
nrt_shard,core_area_um2,22992.1
nrt_shard,die_area_um2,22992.1
nrt_shard,excepted_endpoints,0
nrt_shard,exceptions,3
nrt_shard,hold_slack_ns,0.021836
nrt_shard,period_ns,0.943
nrt_shard,power_mw,48.7286
nrt_shard,setup_slack_ns,0.052308
nrt_shard,synth_cells,2915
nrt_shard,timed_endpoints,6094
nrt_shard,wire_length_um,158448
