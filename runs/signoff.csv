name,figure,value
hsc,bench_burst_max_latency,10
hsc,bench_cycles,12064
hsc,bench_max_msg_latency,7
hsc,bench_max_wake_latency,6
hsc,bench_msgs_per_kcycle,999.3
hsc,bench_table_requests,120
hsc,bench_victim_wake_latency,7
hsc,cell_area_um2,8784.32
hsc,core_area_um2,29556.3
hsc,die_area_um2,31081.5
hsc,excepted_endpoints,4
hsc,exceptions,5
hsc,hold_slack_ns,0.004848
hsc,max_delays_ns,1.111
hsc,period_ns,1.111
hsc,power_mw,76.1398
hsc,setup_slack_ns,-0.000415
hsc,synth_cells,48616
hsc,timed_endpoints,49802
hsc,wire_length_um,446510
