name,figure,value
coe,bench_beats_per_kcycle,1000
coe,bench_idle_end_ns,3569
coe,bench_idle_start_ns,842
coe,bench_interleave_beats_per_kcycle,400
coe,bench_lanes,16
coe,bench_last_to_send_cycles,9
coe,bench_workload_end_ns,6118
coe,bench_workload_start_ns,2482
coe,cell_area_um2,13773.2
coe,core_area_um2,29039.7
coe,die_area_um2,29796.1
coe,excepted_endpoints,341
coe,exceptions,11
coe,hold_slack_ns,0.003563
coe,max_delays_ns,10.909
coe,period_ns,0.909
coe,power_mw,196.167
coe,reduce_rate_pct,100
coe,setup_slack_ns,0.026763
coe,synth_cells,65942
coe,timed_endpoints,81495
coe,wire_length_um,645588
coe_1200,bench_beats_per_kcycle,1000
coe_1200,bench_idle_end_ns,3318
coe_1200,bench_idle_start_ns,819
coe_1200,bench_interleave_beats_per_kcycle,400
coe_1200,bench_lanes,16
coe_1200,bench_last_to_send_cycles,9
coe_1200,bench_workload_end_ns,5722
coe_1200,bench_workload_start_ns,2390
coe_1200,cell_area_um2,13678.5
coe_1200,core_area_um2,29039.7
coe_1200,die_area_um2,29796.1
coe_1200,excepted_endpoints,341
coe_1200,exceptions,11
coe_1200,hold_slack_ns,0.000395
coe_1200,max_delays_ns,10.833
coe_1200,period_ns,0.833
coe_1200,power_mw,204.849
coe_1200,reduce_rate_pct,100
coe_1200,setup_slack_ns,0.022907
coe_1200,synth_cells,65687
coe_1200,timed_endpoints,81495
coe_1200,wire_length_um,655522
coe_eco,bench_beats_per_kcycle,1000
coe_eco,bench_idle_end_ns,3569
coe_eco,bench_idle_start_ns,842
coe_eco,bench_interleave_beats_per_kcycle,400
coe_eco,bench_lanes,16
coe_eco,bench_last_to_send_cycles,9
coe_eco,bench_workload_end_ns,6118
coe_eco,bench_workload_start_ns,2482
coe_eco,cell_area_um2,13784
coe_eco,core_area_um2,29039.7
coe_eco,die_area_um2,29796.1
coe_eco,excepted_endpoints,341
coe_eco,exceptions,11
coe_eco,hold_slack_ns,0.003212
coe_eco,max_delays_ns,10.909
coe_eco,period_ns,0.909
coe_eco,power_mw,196.169
coe_eco,reduce_rate_pct,100
coe_eco,setup_slack_ns,0.027264
coe_eco,synth_cells,65951
coe_eco,timed_endpoints,81495
coe_eco,wire_length_um,646331
coe_spare,bench_beats_per_kcycle,1000
coe_spare,bench_idle_end_ns,3318
coe_spare,bench_idle_start_ns,819
coe_spare,bench_interleave_beats_per_kcycle,400
coe_spare,bench_lanes,16
coe_spare,bench_last_to_send_cycles,9
coe_spare,bench_workload_end_ns,5722
coe_spare,bench_workload_start_ns,2390
coe_spare,cell_area_um2,13937.7
coe_spare,core_area_um2,29039.7
coe_spare,die_area_um2,29796.1
coe_spare,excepted_endpoints,341
coe_spare,exceptions,11
coe_spare,hold_slack_ns,0.004688
coe_spare,max_delays_ns,10.833
coe_spare,period_ns,0.833
coe_spare,power_mw,205.525
coe_spare,reduce_rate_pct,100
coe_spare,setup_slack_ns,0.036977
coe_spare,synth_cells,65687
coe_spare,timed_endpoints,81495
coe_spare,wire_length_um,639664
