name,figure,value
berea_bf,bench_frame_cycles,16384
berea_bf,bench_frame_latency_cycles,16402
berea_bf,bench_saturated_latency_ring_cycles,12
berea_bf,bench_stalled_latency_ring_cycles,12
berea_bf,bench_workload_end_ns,1.50972e+06
berea_bf,bench_workload_start_ns,496448
berea_bf,cell_area_um2,412872
berea_bf,core_area_um2,2.93528e+06
berea_bf,die_area_um2,3.01144e+06
berea_bf,excepted_endpoints,523
berea_bf,exceptions,17
berea_bf,hold_slack_ns,0.075973
berea_bf,max_delays_ns,7
berea_bf,period_ns,7.143
berea_bf,power_mw,24.5038
berea_bf,setup_slack_ns,0.218763
berea_bf,synth_cells,20533
berea_bf,timed_endpoints,13396
berea_bf,wire_length_um,1.69952e+06
berea_bf_1_4,bench_frame_cycles,16384
berea_bf_1_4,bench_frame_latency_cycles,16401
berea_bf_1_4,bench_saturated_latency_ring_cycles,12
berea_bf_1_4,bench_stalled_latency_ring_cycles,12
berea_bf_1_4,bench_workload_end_ns,1.72983e+06
berea_bf_1_4,bench_workload_start_ns,496448
berea_bf_1_4,cell_area_um2,404326
berea_bf_1_4,core_area_um2,3.01232e+06
berea_bf_1_4,die_area_um2,3.08956e+06
berea_bf_1_4,excepted_endpoints,523
berea_bf_1_4,exceptions,17
berea_bf_1_4,hold_slack_ns,0.079393
berea_bf_1_4,max_delays_ns,8
berea_bf_1_4,period_ns,8.695
berea_bf_1_4,power_mw,19.2777
berea_bf_1_4,setup_slack_ns,1.27511
berea_bf_1_4,synth_cells,20120
berea_bf_1_4,timed_endpoints,13294
berea_bf_1_4,wire_length_um,1.67419e+06
berea_bf_eco,bench_frame_cycles,16384
berea_bf_eco,bench_frame_latency_cycles,16402
berea_bf_eco,bench_saturated_latency_ring_cycles,12
berea_bf_eco,bench_workload_end_ns,1.72984e+06
berea_bf_eco,bench_workload_start_ns,496448
berea_bf_eco,cell_area_um2,437111
berea_bf_eco,core_area_um2,3.01232e+06
berea_bf_eco,die_area_um2,3.08956e+06
berea_bf_eco,excepted_endpoints,519
berea_bf_eco,exceptions,17
berea_bf_eco,hold_slack_ns,0.086624
berea_bf_eco,max_delays_ns,8
berea_bf_eco,period_ns,8.695
berea_bf_eco,power_mw,26.6318
berea_bf_eco,setup_slack_ns,1.73618
berea_bf_eco,synth_cells,20920
berea_bf_eco,timed_endpoints,15096
berea_bf_eco,wire_length_um,1.65693e+06
