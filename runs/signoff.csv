name,figure,value
lintel_agg,bench_cycles,29169
lintel_agg,bench_engine_nnz_per_cycle,3.397
lintel_agg,bench_idle_end_ns,3038.1
lintel_agg,bench_idle_start_ns,88.1
lintel_agg,bench_workload_end_ns,17776.1
lintel_agg,bench_workload_start_ns,9001.1
lintel_agg,cell_area_um2,13828
lintel_agg,core_area_um2,33771.9
lintel_agg,die_area_um2,35385.3
lintel_agg,excepted_endpoints,22866
lintel_agg,exceptions,8
lintel_agg,hold_slack_ns,0.010536
lintel_agg,max_delays_ns,0.909
lintel_agg,period_ns,0.909
lintel_agg,power_mw,123.385
lintel_agg,setup_slack_ns,0.113529
lintel_agg,synth_cells,71104
lintel_agg,timed_endpoints,111499
lintel_agg,wire_length_um,492436
lintel_agg_1200,bench_cycles,29173
lintel_agg_1200,bench_engine_nnz_per_cycle,3.4
lintel_agg_1200,bench_idle_end_ns,3037.1
lintel_agg_1200,bench_idle_start_ns,87.1
lintel_agg_1200,bench_workload_end_ns,16296.1
lintel_agg_1200,bench_workload_start_ns,8263.1
lintel_agg_1200,cell_area_um2,13828
lintel_agg_1200,core_area_um2,33771.9
lintel_agg_1200,die_area_um2,35385.3
lintel_agg_1200,excepted_endpoints,22866
lintel_agg_1200,exceptions,8
lintel_agg_1200,hold_slack_ns,0.010536
lintel_agg_1200,max_delays_ns,0.833
lintel_agg_1200,period_ns,0.833
lintel_agg_1200,power_mw,131.72
lintel_agg_1200,setup_slack_ns,0.037528
lintel_agg_1200,synth_cells,71104
lintel_agg_1200,timed_endpoints,111499
lintel_agg_1200,wire_length_um,492436
lintel_agg_eco1,bench_cycles,30468
lintel_agg_eco1,bench_engine_nnz_per_cycle,3.236
lintel_agg_eco1,bench_idle_end_ns,3038.1
lintel_agg_eco1,bench_idle_start_ns,88.1
lintel_agg_eco1,bench_workload_end_ns,18555.1
lintel_agg_eco1,bench_workload_start_ns,9400.1
lintel_agg_eco1,cell_area_um2,14047
lintel_agg_eco1,core_area_um2,34647.2
lintel_agg_eco1,die_area_um2,36281.1
lintel_agg_eco1,excepted_endpoints,244
lintel_agg_eco1,exceptions,8
lintel_agg_eco1,hold_slack_ns,0.010461
lintel_agg_eco1,max_delays_ns,0.909
lintel_agg_eco1,period_ns,0.909
lintel_agg_eco1,power_mw,123.646
lintel_agg_eco1,setup_slack_ns,0.119166
lintel_agg_eco1,synth_cells,71819
lintel_agg_eco1,timed_endpoints,93786
lintel_agg_eco1,wire_length_um,517571
lintel_agg_eco1_1200,bench_cycles,30481
lintel_agg_eco1_1200,bench_engine_nnz_per_cycle,3.235
lintel_agg_eco1_1200,bench_idle_end_ns,3037.1
lintel_agg_eco1_1200,bench_idle_start_ns,87.1
lintel_agg_eco1_1200,bench_workload_end_ns,17020.1
lintel_agg_eco1_1200,bench_workload_start_ns,8628.1
lintel_agg_eco1_1200,cell_area_um2,14047
lintel_agg_eco1_1200,core_area_um2,34647.2
lintel_agg_eco1_1200,die_area_um2,36281.1
lintel_agg_eco1_1200,excepted_endpoints,244
lintel_agg_eco1_1200,exceptions,8
lintel_agg_eco1_1200,hold_slack_ns,0.010461
lintel_agg_eco1_1200,max_delays_ns,0.833
lintel_agg_eco1_1200,period_ns,0.833
lintel_agg_eco1_1200,power_mw,131.958
lintel_agg_eco1_1200,setup_slack_ns,0.043166
lintel_agg_eco1_1200,synth_cells,71819
lintel_agg_eco1_1200,timed_endpoints,93786
lintel_agg_eco1_1200,wire_length_um,517571
