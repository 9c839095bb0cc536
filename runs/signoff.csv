name,figure,value
hsc,bench_burst_max_latency,10
hsc,bench_busy_way_msgs_per_kcycle,1000
hsc,bench_cycles,13958
hsc,bench_max_msg_latency,7
hsc,bench_max_wake_latency,6
hsc,bench_msgs_per_kcycle,999.6
hsc,bench_table_requests,120
hsc,bench_victim_wake_latency,7
hsc,cell_area_um2,10101.6
hsc,core_area_um2,32006
hsc,die_area_um2,33592.3
hsc,excepted_endpoints,4
hsc,exceptions,5
hsc,hold_slack_ns,0.003742
hsc,max_delays_ns,1.111
hsc,period_ns,1.111
hsc,power_mw,77.901
hsc,setup_slack_ns,0.012761
hsc,synth_cells,55689
hsc,timed_endpoints,58742
hsc,wire_length_um,510854
