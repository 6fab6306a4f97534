name,figure,value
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
