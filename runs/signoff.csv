name,figure,value
nrt_shard,bench_latency_cycles,11
nrt_shard,bench_lookup_rate_gps,1.0604
nrt_shard,cell_area_um2,799.48
nrt_shard,core_area_um2,22992.1
nrt_shard,die_area_um2,22992.1
nrt_shard,excepted_endpoints,0
nrt_shard,exceptions,3
nrt_shard,hold_slack_ns,0.02053
nrt_shard,period_ns,0.943
nrt_shard,power_mw,48.6804
nrt_shard,setup_slack_ns,0.062368
nrt_shard,synth_cells,2915
nrt_shard,timed_endpoints,6094
nrt_shard,wire_length_um,155671
nrt_shard_1150,bench_latency_cycles,11
nrt_shard_1150,bench_lookup_rate_gps,1.1494
nrt_shard_1150,cell_area_um2,827.998
nrt_shard_1150,core_area_um2,22992.1
nrt_shard_1150,die_area_um2,22992.1
nrt_shard_1150,excepted_endpoints,0
nrt_shard_1150,exceptions,3
nrt_shard_1150,hold_slack_ns,0.021719
nrt_shard_1150,period_ns,0.87
nrt_shard_1150,power_mw,52.7694
nrt_shard_1150,setup_slack_ns,0.042623
nrt_shard_1150,synth_cells,2897
nrt_shard_1150,timed_endpoints,6094
nrt_shard_1150,wire_length_um,159053
nrt_shard_4k,bench_latency_cycles,11
nrt_shard_4k,bench_lookup_rate_gps,1.0604
nrt_shard_4k,cell_area_um2,688.307
nrt_shard_4k,core_area_um2,12317.2
nrt_shard_4k,die_area_um2,12317.2
nrt_shard_4k,excepted_endpoints,0
nrt_shard_4k,exceptions,3
nrt_shard_4k,hold_slack_ns,0.022277
nrt_shard_4k,period_ns,0.943
nrt_shard_4k,power_mw,24.5533
nrt_shard_4k,setup_slack_ns,0.041016
nrt_shard_4k,synth_cells,2330
nrt_shard_4k,timed_endpoints,4989
nrt_shard_4k,wire_length_um,87670.5
nrt_top,bench_latency_cycles,11
nrt_top,bench_lookup_rate_gps,1.0604
nrt_top,cell_area_um2,1513.78
nrt_top,core_area_um2,119290
nrt_top,die_area_um2,119290
nrt_top,die_aspect,1.38235
nrt_top,excepted_endpoints,1628
nrt_top,exceptions,24
nrt_top,hold_slack_ns,0.009665
nrt_top,max_delays_ns,5.943
nrt_top,period_ns,0.943
nrt_top,power_mw,216.947
nrt_top,setup_slack_ns,0.013158
nrt_top,synth_cells,5129
nrt_top,timed_endpoints,10616
nrt_top,wire_length_um,279865
nrt_top_1150,bench_latency_cycles,11
nrt_top_1150,bench_lookup_rate_gps,1.1494
nrt_top_1150,cell_area_um2,1567.31
nrt_top_1150,core_area_um2,119290
nrt_top_1150,die_area_um2,119290
nrt_top_1150,die_aspect,1.38235
nrt_top_1150,excepted_endpoints,1684
nrt_top_1150,exceptions,24
nrt_top_1150,hold_slack_ns,0.012888
nrt_top_1150,max_delays_ns,5.87
nrt_top_1150,period_ns,0.87
nrt_top_1150,power_mw,235.131
nrt_top_1150,setup_slack_ns,0.019624
nrt_top_1150,synth_cells,5314
nrt_top_1150,timed_endpoints,10764
nrt_top_1150,wire_length_um,290429
nrt_top_4k,bench_latency_cycles,11
nrt_top_4k,bench_lookup_rate_gps,1.0604
nrt_top_4k,cell_area_um2,1769.71
nrt_top_4k,core_area_um2,73156.6
nrt_top_4k,die_area_um2,73156.6
nrt_top_4k,die_aspect,1.25
nrt_top_4k,excepted_endpoints,1688
nrt_top_4k,exceptions,24
nrt_top_4k,hold_slack_ns,0.009867
nrt_top_4k,max_delays_ns,5.943
nrt_top_4k,period_ns,0.943
nrt_top_4k,power_mw,120.987
nrt_top_4k,setup_slack_ns,0.034047
nrt_top_4k,synth_cells,5223
nrt_top_4k,timed_endpoints,10796
nrt_top_4k,wire_length_um,274708
nrt_top_eco1,bench_latency_cycles,11
nrt_top_eco1,bench_lookup_rate_gps,1.0604
nrt_top_eco1,cell_area_um2,1550.82
nrt_top_eco1,core_area_um2,119290
nrt_top_eco1,die_area_um2,119290
nrt_top_eco1,die_aspect,1.38235
nrt_top_eco1,excepted_endpoints,1680
nrt_top_eco1,exceptions,24
nrt_top_eco1,hold_slack_ns,0.010267
nrt_top_eco1,max_delays_ns,5.943
nrt_top_eco1,period_ns,0.943
nrt_top_eco1,power_mw,217.016
nrt_top_eco1,setup_slack_ns,0.012528
nrt_top_eco1,synth_cells,5256
nrt_top_eco1,timed_endpoints,10748
nrt_top_eco1,wire_length_um,283624
nrt_top_eco2,bench_latency_cycles,11
nrt_top_eco2,bench_lookup_rate_gps,1.0604
nrt_top_eco2,cell_area_um2,1550.82
nrt_top_eco2,core_area_um2,119290
nrt_top_eco2,die_area_um2,119290
nrt_top_eco2,die_aspect,1.38235
nrt_top_eco2,excepted_endpoints,1684
nrt_top_eco2,exceptions,24
nrt_top_eco2,hold_slack_ns,0.0103
nrt_top_eco2,max_delays_ns,5.943
nrt_top_eco2,period_ns,0.943
nrt_top_eco2,power_mw,217.018
nrt_top_eco2,setup_slack_ns,0.012628
nrt_top_eco2,synth_cells,5158
nrt_top_eco2,timed_endpoints,10752
nrt_top_eco2,wire_length_um,283868
nrt_top_eco3,bench_latency_cycles,11
nrt_top_eco3,bench_lookup_rate_gps,1.0604
nrt_top_eco3,cell_area_um2,1550.82
nrt_top_eco3,core_area_um2,119290
nrt_top_eco3,die_area_um2,119290
nrt_top_eco3,die_aspect,1.38235
nrt_top_eco3,excepted_endpoints,1684
nrt_top_eco3,exceptions,24
nrt_top_eco3,hold_slack_ns,0.007944
nrt_top_eco3,max_delays_ns,5.943
nrt_top_eco3,period_ns,0.943
nrt_top_eco3,power_mw,217.025
nrt_top_eco3,setup_slack_ns,0.01258
nrt_top_eco3,synth_cells,5261
nrt_top_eco3,timed_endpoints,10764
nrt_top_eco3,wire_length_um,284098
