name,figure,value
acl_partition,bench_command_cycles,88
acl_partition,bench_key_slots_pct,93.8
acl_partition,cell_area_um2,3361.74
acl_partition,core_area_um2,19958.6
acl_partition,die_area_um2,19958.6
acl_partition,excepted_endpoints,0
acl_partition,exceptions,4
acl_partition,hold_slack_ns,0.005051
acl_partition,period_ns,0.8888
acl_partition,power_mw,81.994
acl_partition,setup_slack_ns,0.023453
acl_partition,synth_cells,20219
acl_partition,timed_endpoints,17472
acl_partition,wire_length_um,227082
acl_partition_1200,bench_command_cycles,88
acl_partition_1200,bench_key_slots_pct,93.8
acl_partition_1200,cell_area_um2,3473.9
acl_partition_1200,core_area_um2,19958.6
acl_partition_1200,die_area_um2,19958.6
acl_partition_1200,excepted_endpoints,0
acl_partition_1200,exceptions,4
acl_partition_1200,hold_slack_ns,0.010943
acl_partition_1200,period_ns,0.8333
acl_partition_1200,power_mw,87.7354
acl_partition_1200,setup_slack_ns,0.021139
acl_partition_1200,synth_cells,20402
acl_partition_1200,timed_endpoints,17536
acl_partition_1200,wire_length_um,235121
acl_partition_eco,bench_command_cycles,88
acl_partition_eco,bench_key_slots_pct,93.8
acl_partition_eco,cell_area_um2,3381.66
acl_partition_eco,core_area_um2,19958.6
acl_partition_eco,die_area_um2,19958.6
acl_partition_eco,excepted_endpoints,0
acl_partition_eco,exceptions,4
acl_partition_eco,hold_slack_ns,0.005067
acl_partition_eco,period_ns,0.8888
acl_partition_eco,power_mw,82.0298
acl_partition_eco,setup_slack_ns,0.018366
acl_partition_eco,synth_cells,20402
acl_partition_eco,timed_endpoints,17536
acl_partition_eco,wire_length_um,228504
mtwara_acl,bench_insert_cycles,118
mtwara_acl,bench_latency_cycles,14
mtwara_acl,bench_lookup_rate_pct,100
mtwara_acl,cell_area_um2,4212.61
mtwara_acl,core_area_um2,187394
mtwara_acl,die_area_um2,187394
mtwara_acl,excepted_endpoints,0
mtwara_acl,exceptions,4
mtwara_acl,hold_slack_ns,0.006104
mtwara_acl,latency_spread_cycles,0
mtwara_acl,period_ns,0.8888
mtwara_acl,power_mw,671.495
mtwara_acl,setup_slack_ns,0.001546
mtwara_acl,synth_cells,19096
mtwara_acl,timed_endpoints,29972
mtwara_acl,wire_length_um,377707
mtwara_acl_1200,bench_insert_cycles,118
mtwara_acl_1200,bench_latency_cycles,14
mtwara_acl_1200,bench_lookup_rate_pct,100
mtwara_acl_1200,cell_area_um2,4205.38
mtwara_acl_1200,core_area_um2,187394
mtwara_acl_1200,die_area_um2,187394
mtwara_acl_1200,excepted_endpoints,0
mtwara_acl_1200,exceptions,4
mtwara_acl_1200,hold_slack_ns,0.008748
mtwara_acl_1200,latency_spread_cycles,0
mtwara_acl_1200,period_ns,0.8333
mtwara_acl_1200,power_mw,718.363
mtwara_acl_1200,setup_slack_ns,0.001998
mtwara_acl_1200,synth_cells,19267
mtwara_acl_1200,timed_endpoints,29976
mtwara_acl_1200,wire_length_um,382168
mtwara_acl_eco,bench_insert_cycles,118
mtwara_acl_eco,bench_latency_cycles,14
mtwara_acl_eco,bench_lookup_rate_pct,100
mtwara_acl_eco,cell_area_um2,4212.61
mtwara_acl_eco,core_area_um2,187394
mtwara_acl_eco,die_area_um2,187394
mtwara_acl_eco,excepted_endpoints,0
mtwara_acl_eco,exceptions,4
mtwara_acl_eco,hold_slack_ns,0.006104
mtwara_acl_eco,latency_spread_cycles,0
mtwara_acl_eco,period_ns,0.8888
mtwara_acl_eco,power_mw,671.783
mtwara_acl_eco,setup_slack_ns,0.001546
mtwara_acl_eco,synth_cells,19096
mtwara_acl_eco,timed_endpoints,29972
mtwara_acl_eco,wire_length_um,377707
