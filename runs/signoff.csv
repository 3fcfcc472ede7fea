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
amo-eco,cell_area_um2,6028.45
amo-eco,core_area_um2,35251.5
amo-eco,die_area_um2,36089.7
amo-eco,excepted_endpoints,146
amo-eco,exceptions,26
amo-eco,hold_slack_ns,0.001549
amo-eco,max_delays_ns,16.764
amo-eco,period_ns,1.176
amo-eco,power_mw,51.4963
amo-eco,setup_slack_ns,0.031774
amo-eco,synth_cells,31084
amo-eco,timed_endpoints,38812
amo-eco,wire_length_um,435526
amo_compact,bench_idle_end_ns,3898.7
amo_compact,bench_idle_start_ns,370.7
amo_compact,bench_read_merge_cycles,4
amo_compact,bench_update_interval_cycles,2
amo_compact,bench_workload_end_ns,5401.7
amo_compact,bench_workload_start_ns,697.7
amo_compact,cell_area_um2,6105.71
amo_compact,core_area_um2,28122
amo_compact,die_area_um2,28867
amo_compact,excepted_endpoints,148
amo_compact,exceptions,26
amo_compact,hold_slack_ns,0.002394
amo_compact,max_delays_ns,16.764
amo_compact,period_ns,1.176
amo_compact,power_mw,52.0969
amo_compact,setup_slack_ns,0.058039
amo_compact,synth_cells,31029
amo_compact,timed_endpoints,38953
amo_compact,wire_length_um,429823
amo_fast,bench_idle_end_ns,3322.2
amo_fast,bench_idle_start_ns,322.2
amo_fast,bench_read_merge_cycles,4
amo_fast,bench_update_interval_cycles,2
amo_fast,bench_workload_end_ns,4600.2
amo_fast,bench_workload_start_ns,600.2
amo_fast,cell_area_um2,6166.35
amo_fast,core_area_um2,35251.5
amo_fast,die_area_um2,36089.7
amo_fast,excepted_endpoints,148
amo_fast,exceptions,26
amo_fast,hold_slack_ns,0.0019
amo_fast,max_delays_ns,16.5
amo_fast,period_ns,1
amo_fast,power_mw,60.677
amo_fast,setup_slack_ns,0.035627
amo_fast,synth_cells,31559
amo_fast,timed_endpoints,38961
amo_fast,wire_length_um,441906
amo_fast_metal,bench_idle_end_ns,3322.2
amo_fast_metal,bench_idle_start_ns,322.2
amo_fast_metal,bench_read_merge_cycles,4
amo_fast_metal,bench_update_interval_cycles,2
amo_fast_metal,bench_workload_end_ns,4600.2
amo_fast_metal,bench_workload_start_ns,600.2
amo_fast_metal,cell_area_um2,6166.35
amo_fast_metal,core_area_um2,35251.5
amo_fast_metal,die_area_um2,36089.7
amo_fast_metal,excepted_endpoints,148
amo_fast_metal,exceptions,26
amo_fast_metal,hold_slack_ns,0.0019
amo_fast_metal,max_delays_ns,16.5
amo_fast_metal,period_ns,1
amo_fast_metal,power_mw,60.6832
amo_fast_metal,setup_slack_ns,0.034997
amo_fast_metal,synth_cells,31454
amo_fast_metal,timed_endpoints,38965
amo_fast_metal,wire_length_um,442771
amo_half,bench_idle_end_ns,3748.2
amo_half,bench_idle_start_ns,220.2
amo_half,bench_read_merge_cycles,4
amo_half,bench_update_interval_cycles,2
amo_half,bench_workload_end_ns,5251.1
amo_half,bench_workload_start_ns,547.1
amo_half,cell_area_um2,5938.13
amo_half,core_area_um2,19864
amo_half,die_area_um2,20522.6
amo_half,excepted_endpoints,148
amo_half,exceptions,26
amo_half,hold_slack_ns,0.003128
amo_half,max_delays_ns,16.764
amo_half,period_ns,1.176
amo_half,power_mw,54.7939
amo_half,setup_slack_ns,0.063145
amo_half,synth_cells,30540
amo_half,timed_endpoints,38389
amo_half,wire_length_um,357538
