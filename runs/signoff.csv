name,figure,value
cumbres_cmp,bench_compression_ratio_random,0.887
cumbres_cmp,bench_compression_ratio_repeat,10.24
cumbres_cmp,bench_cycles,22074
cumbres_cmp,bench_idle_end_ns,213540
cumbres_cmp,bench_idle_start_ns,188540
cumbres_cmp,bench_input_bytes_per_cycle,2
cumbres_cmp,bench_replay_bytes_per_cycle,8
cumbres_cmp,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp,bench_replay_latency_cycles,12
cumbres_cmp,bench_replay_short_bytes_per_cycle,8
cumbres_cmp,bench_window_peak_batches,124
cumbres_cmp,bench_workload_end_ns,97505
cumbres_cmp,bench_workload_start_ns,15585
cumbres_cmp,cell_area_um2,664655
cumbres_cmp,core_area_um2,4.14576e+06
cumbres_cmp,die_area_um2,4.23628e+06
cumbres_cmp,excepted_endpoints,11896
cumbres_cmp,exceptions,10
cumbres_cmp,hold_slack_ns,0.058917
cumbres_cmp,max_delays_ns,10
cumbres_cmp,period_ns,10
cumbres_cmp,power_mw,49.6408
cumbres_cmp,setup_slack_ns,0.521386
cumbres_cmp,synth_cells,27688
cumbres_cmp,timed_endpoints,34921
cumbres_cmp,wire_length_um,2.75608e+06
cumbres_cmp_p125,bench_compression_ratio_random,0.887
cumbres_cmp_p125,bench_compression_ratio_repeat,10.24
cumbres_cmp_p125,bench_cycles,22250
cumbres_cmp_p125,bench_idle_end_ns,170840
cumbres_cmp_p125,bench_idle_start_ns,150840
cumbres_cmp_p125,bench_input_bytes_per_cycle,2
cumbres_cmp_p125,bench_replay_bytes_per_cycle,8
cumbres_cmp_p125,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp_p125,bench_replay_latency_cycles,12
cumbres_cmp_p125,bench_replay_short_bytes_per_cycle,8
cumbres_cmp_p125,bench_window_peak_batches,124
cumbres_cmp_p125,bench_workload_end_ns,78012
cumbres_cmp_p125,bench_workload_start_ns,12476
cumbres_cmp_p125,cell_area_um2,693277
cumbres_cmp_p125,core_area_um2,4.15924e+06
cumbres_cmp_p125,die_area_um2,4.24782e+06
cumbres_cmp_p125,excepted_endpoints,11942
cumbres_cmp_p125,exceptions,10
cumbres_cmp_p125,hold_slack_ns,0.079385
cumbres_cmp_p125,max_delays_ns,8
cumbres_cmp_p125,period_ns,8
cumbres_cmp_p125,power_mw,57.2598
cumbres_cmp_p125,setup_slack_ns,0.103998
cumbres_cmp_p125,synth_cells,28526
cumbres_cmp_p125,timed_endpoints,35291
cumbres_cmp_p125,wire_length_um,4.3768e+06
cumbres_cmp_s125,bench_compression_ratio_random,0.887
cumbres_cmp_s125,bench_compression_ratio_repeat,10.24
cumbres_cmp_s125,bench_cycles,22250
cumbres_cmp_s125,bench_idle_end_ns,170840
cumbres_cmp_s125,bench_idle_start_ns,150840
cumbres_cmp_s125,bench_input_bytes_per_cycle,2
cumbres_cmp_s125,bench_replay_bytes_per_cycle,8
cumbres_cmp_s125,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp_s125,bench_replay_latency_cycles,12
cumbres_cmp_s125,bench_replay_short_bytes_per_cycle,8
cumbres_cmp_s125,bench_window_peak_batches,124
cumbres_cmp_s125,bench_workload_end_ns,78012
cumbres_cmp_s125,bench_workload_start_ns,12476
cumbres_cmp_s125,cell_area_um2,663918
cumbres_cmp_s125,core_area_um2,4.14576e+06
cumbres_cmp_s125,die_area_um2,4.23628e+06
cumbres_cmp_s125,excepted_endpoints,11942
cumbres_cmp_s125,exceptions,10
cumbres_cmp_s125,hold_slack_ns,0.084228
cumbres_cmp_s125,max_delays_ns,8
cumbres_cmp_s125,period_ns,8
cumbres_cmp_s125,power_mw,51.7203
cumbres_cmp_s125,setup_slack_ns,0.321849
cumbres_cmp_s125,synth_cells,28526
cumbres_cmp_s125,timed_endpoints,35207
cumbres_cmp_s125,wire_length_um,3.016e+06
cumbres_cmp_w256,bench_compression_ratio_random,0.887
cumbres_cmp_w256,bench_compression_ratio_repeat,10.24
cumbres_cmp_w256,bench_cycles,22074
cumbres_cmp_w256,bench_idle_end_ns,213540
cumbres_cmp_w256,bench_idle_start_ns,188540
cumbres_cmp_w256,bench_input_bytes_per_cycle,2
cumbres_cmp_w256,bench_replay_bytes_per_cycle,8
cumbres_cmp_w256,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp_w256,bench_replay_latency_cycles,12
cumbres_cmp_w256,bench_replay_short_bytes_per_cycle,8
cumbres_cmp_w256,bench_window_peak_batches,252
cumbres_cmp_w256,bench_workload_end_ns,97505
cumbres_cmp_w256,bench_workload_start_ns,15585
cumbres_cmp_w256,cell_area_um2,865436
cumbres_cmp_w256,core_area_um2,4.4726e+06
cumbres_cmp_w256,die_area_um2,4.56661e+06
cumbres_cmp_w256,excepted_endpoints,14982
cumbres_cmp_w256,exceptions,10
cumbres_cmp_w256,hold_slack_ns,0.087367
cumbres_cmp_w256,max_delays_ns,10
cumbres_cmp_w256,period_ns,10
cumbres_cmp_w256,power_mw,52.9096
cumbres_cmp_w256,setup_slack_ns,0.461946
cumbres_cmp_w256,synth_cells,37884
cumbres_cmp_w256,timed_endpoints,44439
cumbres_cmp_w256,wire_length_um,4.14942e+06
