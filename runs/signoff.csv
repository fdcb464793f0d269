name,figure,value
acl_partition,bench_command_cycles,88
acl_partition,bench_key_slots_pct,93.8
acl_partition,cell_area_um2,3383.86
acl_partition,core_area_um2,19958.6
acl_partition,die_area_um2,19958.6
acl_partition,excepted_endpoints,0
acl_partition,exceptions,4
acl_partition,hold_slack_ns,0.006718
acl_partition,period_ns,0.8888
acl_partition,power_mw,82.2626
acl_partition,setup_slack_ns,0.031425
acl_partition,synth_cells,20358
acl_partition,timed_endpoints,17472
acl_partition,wire_length_um,231870
acl_partition_1200,bench_command_cycles,88
acl_partition_1200,bench_key_slots_pct,93.8
acl_partition_1200,cell_area_um2,3509.44
acl_partition_1200,core_area_um2,19958.6
acl_partition_1200,die_area_um2,19958.6
acl_partition_1200,excepted_endpoints,0
acl_partition_1200,exceptions,4
acl_partition_1200,hold_slack_ns,0.010726
acl_partition_1200,period_ns,0.8333
acl_partition_1200,power_mw,87.8924
acl_partition_1200,setup_slack_ns,0.008738
acl_partition_1200,synth_cells,20635
acl_partition_1200,timed_endpoints,17536
acl_partition_1200,wire_length_um,234761
acl_partition_eco,bench_command_cycles,88
acl_partition_eco,bench_key_slots_pct,93.8
acl_partition_eco,cell_area_um2,3404.05
acl_partition_eco,core_area_um2,19958.6
acl_partition_eco,die_area_um2,19958.6
acl_partition_eco,excepted_endpoints,0
acl_partition_eco,exceptions,4
acl_partition_eco,hold_slack_ns,0.006055
acl_partition_eco,period_ns,0.8888
acl_partition_eco,power_mw,82.306
acl_partition_eco,setup_slack_ns,0.004225
acl_partition_eco,synth_cells,20635
acl_partition_eco,timed_endpoints,17536
acl_partition_eco,wire_length_um,233042
mtwara_acl,bench_insert_cycles,118
mtwara_acl,bench_latency_cycles,14
mtwara_acl,bench_lookup_rate_pct,100
mtwara_acl,cell_area_um2,4223.59
mtwara_acl,core_area_um2,187394
mtwara_acl,die_area_um2,187394
mtwara_acl,excepted_endpoints,0
mtwara_acl,exceptions,4
mtwara_acl,hold_slack_ns,0.005409
mtwara_acl,latency_spread_cycles,0
mtwara_acl,period_ns,0.8888
mtwara_acl,power_mw,673.663
mtwara_acl,setup_slack_ns,0.013539
mtwara_acl,synth_cells,19068
mtwara_acl,timed_endpoints,29972
mtwara_acl,wire_length_um,378921
mtwara_acl_1200,bench_insert_cycles,118
mtwara_acl_1200,bench_latency_cycles,14
mtwara_acl_1200,bench_lookup_rate_pct,100
mtwara_acl_1200,cell_area_um2,4217.43
mtwara_acl_1200,core_area_um2,187394
mtwara_acl_1200,die_area_um2,187394
mtwara_acl_1200,excepted_endpoints,0
mtwara_acl_1200,exceptions,4
mtwara_acl_1200,hold_slack_ns,0.007479
mtwara_acl_1200,latency_spread_cycles,0
mtwara_acl_1200,period_ns,0.8333
mtwara_acl_1200,power_mw,719.652
mtwara_acl_1200,setup_slack_ns,0.011743
mtwara_acl_1200,synth_cells,19166
mtwara_acl_1200,timed_endpoints,29976
mtwara_acl_1200,wire_length_um,382798
mtwara_acl_eco,bench_insert_cycles,118
mtwara_acl_eco,bench_latency_cycles,14
mtwara_acl_eco,bench_lookup_rate_pct,100
mtwara_acl_eco,cell_area_um2,4223.59
mtwara_acl_eco,core_area_um2,187394
mtwara_acl_eco,die_area_um2,187394
mtwara_acl_eco,excepted_endpoints,0
mtwara_acl_eco,exceptions,4
mtwara_acl_eco,hold_slack_ns,0.005409
mtwara_acl_eco,latency_spread_cycles,0
mtwara_acl_eco,period_ns,0.8888
mtwara_acl_eco,power_mw,674.01
mtwara_acl_eco,setup_slack_ns,0.013539
mtwara_acl_eco,synth_cells,19068
mtwara_acl_eco,timed_endpoints,29972
mtwara_acl_eco,wire_length_um,378921
