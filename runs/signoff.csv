name,figure,value
amo,bench_idle_end_ns,3897.6
amo,bench_idle_start_ns,369.6
amo,bench_read_merge_cycles,4
amo,bench_update_interval_cycles,2
amo,bench_workload_end_ns,5401.7
amo,bench_workload_start_ns,697.7
amo,cell_area_um2,6248.89
amo,core_area_um2,35251.5
amo,die_area_um2,36089.7
amo,excepted_endpoints,146
amo,exceptions,26
amo,hold_slack_ns,0.011061
amo,max_delays_ns,16.764
amo,period_ns,1.176
amo,power_mw,51.6397
amo,setup_slack_ns,0.070132
amo,synth_cells,30824
amo,timed_endpoints,38524
amo,wire_length_um,439074
