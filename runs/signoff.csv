name,figure,value
lira_oct,bench_ack_latency_cycles,8
lira_oct,bench_ack_per_kcycle,666
lira_oct,bench_cycles,10091
lira_oct,bench_op_per_kcycle,999
lira_oct,bench_steady_end_ns,10158
lira_oct,bench_steady_start_ns,3908
lira_oct,cell_area_um2,9144.02
lira_oct,core_area_um2,31560.6
lira_oct,die_area_um2,32364
lira_oct,excepted_endpoints,234
lira_oct,exceptions,11
lira_oct,hold_slack_ns,0.007929
lira_oct,max_delays_ns,11.25
lira_oct,period_ns,1.25
lira_oct,power_mw,136.617
lira_oct,setup_slack_ns,0.022421
lira_oct,synth_cells,63241
lira_oct,timed_endpoints,39008
lira_oct,wire_length_um,525178
