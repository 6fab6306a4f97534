name,figure,value
det_node,bench_pass_latency_cycles,13
det_node,bench_rb_interval_cycles,126
det_node,cell_area_um2,5610.28
det_node,core_area_um2,79330.8
det_node,die_area_um2,96132.4
det_node,excepted_endpoints,6054
det_node,exceptions,22
det_node,hold_slack_ns,0.010208
det_node,max_delays_ns,8.85
det_node,period_ns,1
det_node,power_mw,119.405
det_node,setup_slack_ns,0.036111
det_node,synth_cells,20427
det_node,timed_endpoints,49192
det_node,wire_length_um,785233
det_tile,bench_pass_latency_cycles,13
det_tile,bench_rb_interval_cycles,126
det_tile,cell_area_um2,1580.85
det_tile,core_area_um2,2241.24
det_tile,die_area_um2,2464.02
det_tile,excepted_endpoints,0
det_tile,exceptions,1
det_tile,hold_slack_ns,0.006171
det_tile,period_ns,1
det_tile,power_mw,4.3781
det_tile,setup_slack_ns,0.035855
det_tile,synth_cells,8449
det_tile,timed_endpoints,8124
det_tile,wire_length_um,47534.8
