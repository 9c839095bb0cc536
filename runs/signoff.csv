name,figure,value
hsc,bench_burst_max_latency,10
hsc,bench_busy_way_msgs_per_kcycle,1000
hsc,bench_cycles,13958
hsc,bench_exception_bank_reserve_latency,8
hsc,bench_exception_config_issue_latency,10
hsc,bench_exception_replay_issue_latency,8
hsc,bench_exception_update_queue_wake_latency,16
hsc,bench_exception_victim_issue_latency,8
hsc,bench_msg_latency,47
hsc,bench_msgs_per_kcycle,999.6
hsc,bench_replay_read_msg_latency,7
hsc,bench_replay_read_wake_latency,6
hsc,bench_table_requests,120
hsc,bench_victim_wake_latency,6
hsc,bench_wake_latency,24
hsc,cell_area_um2,10203.3
hsc,core_area_um2,32006
hsc,die_area_um2,33861.1
hsc,excepted_endpoints,4
hsc,exceptions,4
hsc,hold_slack_ns,0.00622
hsc,max_delays_ns,1.111
hsc,period_ns,1.111
hsc,power_mw,78.952
hsc,setup_slack_ns,0.013719
hsc,synth_cells,55565
hsc,timed_endpoints,73763
hsc,wire_length_um,487773
hsc_1g,bench_burst_max_latency,10
hsc_1g,bench_busy_way_msgs_per_kcycle,1000
hsc_1g,bench_cycles,13958
hsc_1g,bench_exception_bank_reserve_latency,8
hsc_1g,bench_exception_config_issue_latency,10
hsc_1g,bench_exception_replay_issue_latency,8
hsc_1g,bench_exception_update_queue_wake_latency,16
hsc_1g,bench_exception_victim_issue_latency,8
hsc_1g,bench_msg_latency,47
hsc_1g,bench_msgs_per_kcycle,999.6
hsc_1g,bench_replay_read_msg_latency,7
hsc_1g,bench_replay_read_wake_latency,6
hsc_1g,bench_table_requests,120
hsc_1g,bench_victim_wake_latency,6
hsc_1g,bench_wake_latency,24
hsc_1g,cell_area_um2,10296.3
hsc_1g,core_area_um2,32006
hsc_1g,die_area_um2,33861.1
hsc_1g,excepted_endpoints,4
hsc_1g,exceptions,4
hsc_1g,hold_slack_ns,0.002241
hsc_1g,max_delays_ns,1
hsc_1g,period_ns,1
hsc_1g,power_mw,88.8746
hsc_1g,setup_slack_ns,0.010525
hsc_1g,synth_cells,55565
hsc_1g,timed_endpoints,73763
hsc_1g,wire_length_um,491551
hsc_eco,bench_burst_max_latency,10
hsc_eco,bench_busy_way_msgs_per_kcycle,1000
hsc_eco,bench_cycles,13958
hsc_eco,bench_exception_bank_reserve_latency,8
hsc_eco,bench_exception_config_issue_latency,10
hsc_eco,bench_exception_replay_issue_latency,8
hsc_eco,bench_exception_update_queue_wake_latency,16
hsc_eco,bench_exception_victim_issue_latency,8
hsc_eco,bench_msg_latency,47
hsc_eco,bench_msgs_per_kcycle,999.6
hsc_eco,bench_replay_read_msg_latency,7
hsc_eco,bench_replay_read_wake_latency,6
hsc_eco,bench_table_requests,120
hsc_eco,bench_victim_wake_latency,6
hsc_eco,bench_wake_latency,24
hsc_eco,cell_area_um2,10203.3
hsc_eco,core_area_um2,32006
hsc_eco,die_area_um2,33861.1
hsc_eco,excepted_endpoints,4
hsc_eco,exceptions,4
hsc_eco,hold_slack_ns,0.00622
hsc_eco,max_delays_ns,1.111
hsc_eco,period_ns,1.111
hsc_eco,power_mw,78.951
hsc_eco,setup_slack_ns,0.013719
hsc_eco,synth_cells,55565
hsc_eco,timed_endpoints,73763
hsc_eco,wire_length_um,489747
hsc_fix,bench_burst_max_latency,10
hsc_fix,bench_busy_way_msgs_per_kcycle,1000
hsc_fix,bench_cycles,13958
hsc_fix,bench_exception_bank_reserve_latency,8
hsc_fix,bench_exception_config_issue_latency,10
hsc_fix,bench_exception_replay_issue_latency,8
hsc_fix,bench_exception_update_queue_wake_latency,16
hsc_fix,bench_exception_victim_issue_latency,8
hsc_fix,bench_max_msg_latency,7
hsc_fix,bench_max_wake_latency,6
hsc_fix,bench_msgs_per_kcycle,999.6
hsc_fix,bench_replay_read_msg_latency,7
hsc_fix,bench_replay_read_wake_latency,6
hsc_fix,bench_table_requests,120
hsc_fix,bench_victim_wake_latency,6
hsc_fix,cell_area_um2,10201.4
hsc_fix,core_area_um2,32006
hsc_fix,die_area_um2,33861.1
hsc_fix,excepted_endpoints,4
hsc_fix,exceptions,5
hsc_fix,hold_slack_ns,0.006546
hsc_fix,max_delays_ns,1.111
hsc_fix,period_ns,1.111
hsc_fix,power_mw,78.9408
hsc_fix,setup_slack_ns,0.008604
hsc_fix,synth_cells,54977
hsc_fix,timed_endpoints,58920
hsc_fix,wire_length_um,487999
