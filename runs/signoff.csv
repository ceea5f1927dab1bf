name,figure,value
coe,bench_beats_per_kcycle,1000
coe,bench_idle_end_ns,3569
coe,bench_idle_start_ns,842
coe,bench_interleave_beats_per_kcycle,400
coe,bench_lanes,16
coe,bench_last_to_send_cycles,9
coe,bench_workload_end_ns,6118
coe,bench_workload_start_ns,2482
coe,cell_area_um2,13658.8
coe,core_area_um2,29039.7
coe,die_area_um2,29796.1
coe,excepted_endpoints,341
coe,exceptions,11
coe,hold_slack_ns,0.003346
coe,max_delays_ns,10.909
coe,period_ns,0.909
coe,power_mw,196.172
coe,reduce_rate_pct,100
coe,setup_slack_ns,0.026645
coe,synth_cells,65877
coe,timed_endpoints,81275
coe,wire_length_um,650894
