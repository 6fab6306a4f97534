name,figure,value
det_node,bench_pass_latency_cycles,13
det_node,bench_rb_interval_cycles,126
det_node,bench_rerun_follow_access_cycles,8
det_node,cell_area_um2,5195.13
det_node,core_area_um2,79330.8
det_node,die_area_um2,96132.4
det_node,excepted_endpoints,2596
det_node,exceptions,22
det_node,hold_slack_ns,0.009479
det_node,max_delays_ns,8.85
det_node,period_ns,1
det_node,power_mw,108.614
det_node,setup_slack_ns,0.015315
det_node,synth_cells,19770
det_node,timed_endpoints,49350
det_node,wire_length_um,803747
det_node_eco1,bench_pass_latency_cycles,13
det_node_eco1,bench_rb_interval_cycles,126
det_node_eco1,cell_area_um2,5724.12
det_node_eco1,core_area_um2,79330.8
det_node_eco1,die_area_um2,96132.4
det_node_eco1,excepted_endpoints,2440
det_node_eco1,exceptions,22
det_node_eco1,hold_slack_ns,0.009205
det_node_eco1,max_delays_ns,8.85
det_node_eco1,period_ns,1
det_node_eco1,power_mw,117.066
det_node_eco1,setup_slack_ns,0.032646
det_node_eco1,synth_cells,20605
det_node_eco1,timed_endpoints,49272
det_node_eco1,wire_length_um,798017
det_node_eco2,bench_pass_latency_cycles,13
det_node_eco2,bench_rb_interval_cycles,126
det_node_eco2,cell_area_um2,6536.86
det_node_eco2,core_area_um2,79330.8
det_node_eco2,die_area_um2,96132.4
det_node_eco2,excepted_endpoints,2454
det_node_eco2,exceptions,22
det_node_eco2,hold_slack_ns,0.007317
det_node_eco2,max_delays_ns,8.85
det_node_eco2,period_ns,1
det_node_eco2,power_mw,118.306
det_node_eco2,setup_slack_ns,0.045152
det_node_eco2,synth_cells,20570
det_node_eco2,timed_endpoints,49282
det_node_eco2,wire_length_um,799767
det_tile,bench_pass_latency_cycles,13
det_tile,bench_rb_interval_cycles,126
det_tile,cell_area_um2,1518.36
det_tile,core_area_um2,2241.24
det_tile,die_area_um2,2464.02
det_tile,excepted_endpoints,0
det_tile,exceptions,1
det_tile,hold_slack_ns,0.009043
det_tile,period_ns,1
det_tile,power_mw,3.96001
det_tile,setup_slack_ns,0.020614
det_tile,synth_cells,8449
det_tile,timed_endpoints,8124
det_tile,wire_length_um,46014.8
