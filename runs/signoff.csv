name,figure,value
amo,bench_idle_end_ns,3898.7
amo,bench_idle_start_ns,370.7
amo,bench_read_merge_cycles,4
amo,bench_update_interval_cycles,2
amo,bench_workload_end_ns,5401.7
amo,bench_workload_start_ns,697.7
amo,cell_area_um2,5979.9
amo,core_area_um2,35251.5
amo,die_area_um2,36089.7
amo,excepted_endpoints,146
amo,exceptions,26
amo,hold_slack_ns,0.000966
amo,max_delays_ns,16.764
amo,period_ns,1.176
amo,power_mw,51.4602
amo,setup_slack_ns,0.041276
amo,synth_cells,30824
amo,timed_endpoints,38524
amo,wire_length_um,428687
amo-eco,bench_idle_end_ns,3898.7
amo-eco,bench_idle_start_ns,370.7
amo-eco,bench_read_merge_cycles,4
amo-eco,bench_update_interval_cycles,2
amo-eco,bench_workload_end_ns,5401.7
amo-eco,bench_workload_start_ns,697.7
amo-eco,cell_area_um2,6099.88
amo-eco,core_area_um2,35251.5
amo-eco,die_area_um2,36089.7
amo-eco,excepted_endpoints,146
amo-eco,exceptions,26
amo-eco,hold_slack_ns,0.000619
amo-eco,max_delays_ns,16.764
amo-eco,period_ns,1.176
amo-eco,power_mw,51.6618
amo-eco,setup_slack_ns,0.040224
amo-eco,synth_cells,31417
amo-eco,timed_endpoints,39220
amo-eco,wire_length_um,445767
amo_compact,bench_idle_end_ns,3898.7
amo_compact,bench_idle_start_ns,370.7
amo_compact,bench_read_merge_cycles,4
amo_compact,bench_update_interval_cycles,2
amo_compact,bench_workload_end_ns,5401.7
amo_compact,bench_workload_start_ns,697.7
amo_compact,cell_area_um2,6199.68
amo_compact,core_area_um2,28122
amo_compact,die_area_um2,28867
amo_compact,excepted_endpoints,148
amo_compact,exceptions,26
amo_compact,hold_slack_ns,0.000822
amo_compact,max_delays_ns,16.764
amo_compact,period_ns,1.176
amo_compact,power_mw,52.1538
amo_compact,setup_slack_ns,0.029966
amo_compact,synth_cells,31428
amo_compact,timed_endpoints,39361
amo_compact,wire_length_um,426704
amo_fast,bench_idle_end_ns,3322.2
amo_fast,bench_idle_start_ns,322.2
amo_fast,bench_read_merge_cycles,4
amo_fast,bench_update_interval_cycles,2
amo_fast,bench_workload_end_ns,4600.2
amo_fast,bench_workload_start_ns,600.2
amo_fast,cell_area_um2,6203.31
amo_fast,core_area_um2,35251.5
amo_fast,die_area_um2,36089.7
amo_fast,excepted_endpoints,148
amo_fast,exceptions,26
amo_fast,hold_slack_ns,0.001901
amo_fast,max_delays_ns,16.5
amo_fast,period_ns,1
amo_fast,power_mw,61.1097
amo_fast,setup_slack_ns,0.046214
amo_fast,synth_cells,31866
amo_fast,timed_endpoints,39369
amo_fast,wire_length_um,444582
amo_fast_metal,bench_idle_end_ns,3322.2
amo_fast_metal,bench_idle_start_ns,322.2
amo_fast_metal,bench_read_merge_cycles,4
amo_fast_metal,bench_update_interval_cycles,2
amo_fast_metal,bench_workload_end_ns,4600.2
amo_fast_metal,bench_workload_start_ns,600.2
amo_fast_metal,cell_area_um2,6203.31
amo_fast_metal,core_area_um2,35251.5
amo_fast_metal,die_area_um2,36089.7
amo_fast_metal,excepted_endpoints,148
amo_fast_metal,exceptions,26
amo_fast_metal,hold_slack_ns,0.001904
amo_fast_metal,max_delays_ns,16.5
amo_fast_metal,period_ns,1
amo_fast_metal,power_mw,61.117
amo_fast_metal,setup_slack_ns,0.046167
amo_fast_metal,synth_cells,31827
amo_fast_metal,timed_endpoints,39373
amo_fast_metal,wire_length_um,445444
amo_half,bench_idle_end_ns,3748.2
amo_half,bench_idle_start_ns,220.2
amo_half,bench_read_merge_cycles,4
amo_half,bench_update_interval_cycles,2
amo_half,bench_workload_end_ns,5251.1
amo_half,bench_workload_start_ns,547.1
amo_half,cell_area_um2,6072.05
amo_half,core_area_um2,19864
amo_half,die_area_um2,20522.6
amo_half,excepted_endpoints,148
amo_half,exceptions,26
amo_half,hold_slack_ns,0.003009
amo_half,max_delays_ns,16.764
amo_half,period_ns,1.176
amo_half,power_mw,55.2274
amo_half,setup_slack_ns,0.054232
amo_half,synth_cells,30990
amo_half,timed_endpoints,38797
amo_half,wire_length_um,363273
