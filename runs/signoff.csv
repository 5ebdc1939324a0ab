name,figure,value
cumbres_cmp,bench_compression_ratio_random,0.887
cumbres_cmp,bench_compression_ratio_repeat,10.24
cumbres_cmp,bench_cycles,22030
cumbres_cmp,bench_idle_end_ns,213130
cumbres_cmp,bench_idle_start_ns,188130
cumbres_cmp,bench_input_bytes_per_cycle,2
cumbres_cmp,bench_replay_bytes_per_cycle,8
cumbres_cmp,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp,bench_replay_latency_cycles,12
cumbres_cmp,bench_replay_short_bytes_per_cycle,8
cumbres_cmp,bench_window_peak_batches,124
cumbres_cmp,bench_workload_end_ns,97505
cumbres_cmp,bench_workload_start_ns,15585
cumbres_cmp,cell_area_um2,673041
cumbres_cmp,core_area_um2,4.14576e+06
cumbres_cmp,die_area_um2,4.23628e+06
cumbres_cmp,excepted_endpoints,11972
cumbres_cmp,exceptions,10
cumbres_cmp,hold_slack_ns,0.070213
cumbres_cmp,max_delays_ns,10
cumbres_cmp,period_ns,10
cumbres_cmp,power_mw,41.0911
cumbres_cmp,setup_slack_ns,1.52381
cumbres_cmp,synth_cells,28713
cumbres_cmp,timed_endpoints,35297
cumbres_cmp,wire_length_um,3.06496e+06
cumbres_cmp_p125,bench_compression_ratio_random,0.887
cumbres_cmp_p125,bench_compression_ratio_repeat,10.24
cumbres_cmp_p125,bench_cycles,22210
cumbres_cmp_p125,bench_idle_end_ns,170512
cumbres_cmp_p125,bench_idle_start_ns,150512
cumbres_cmp_p125,bench_input_bytes_per_cycle,2
cumbres_cmp_p125,bench_replay_bytes_per_cycle,8
cumbres_cmp_p125,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp_p125,bench_replay_latency_cycles,12
cumbres_cmp_p125,bench_replay_short_bytes_per_cycle,8
cumbres_cmp_p125,bench_window_peak_batches,124
cumbres_cmp_p125,bench_workload_end_ns,78012
cumbres_cmp_p125,bench_workload_start_ns,12476
cumbres_cmp_p125,cell_area_um2,699898
cumbres_cmp_p125,core_area_um2,4.15924e+06
cumbres_cmp_p125,die_area_um2,4.24782e+06
cumbres_cmp_p125,excepted_endpoints,11972
cumbres_cmp_p125,exceptions,10
cumbres_cmp_p125,hold_slack_ns,0.06745
cumbres_cmp_p125,max_delays_ns,8
cumbres_cmp_p125,period_ns,8
cumbres_cmp_p125,power_mw,57.6097
cumbres_cmp_p125,setup_slack_ns,0.12871
cumbres_cmp_p125,synth_cells,28713
cumbres_cmp_p125,timed_endpoints,35389
cumbres_cmp_p125,wire_length_um,4.27901e+06
cumbres_cmp_s125,bench_compression_ratio_random,0.887
cumbres_cmp_s125,bench_compression_ratio_repeat,10.24
cumbres_cmp_s125,bench_cycles,22210
cumbres_cmp_s125,bench_idle_end_ns,170512
cumbres_cmp_s125,bench_idle_start_ns,150512
cumbres_cmp_s125,bench_input_bytes_per_cycle,2
cumbres_cmp_s125,bench_replay_bytes_per_cycle,8
cumbres_cmp_s125,bench_replay_bytes_per_ready_cycle,8
cumbres_cmp_s125,bench_replay_latency_cycles,12
cumbres_cmp_s125,bench_replay_short_bytes_per_cycle,8
cumbres_cmp_s125,bench_window_peak_batches,124
cumbres_cmp_s125,bench_workload_end_ns,78012
cumbres_cmp_s125,bench_workload_start_ns,12476
cumbres_cmp_s125,cell_area_um2,673041
cumbres_cmp_s125,core_area_um2,4.14576e+06
cumbres_cmp_s125,die_area_um2,4.23628e+06
cumbres_cmp_s125,excepted_endpoints,11972
cumbres_cmp_s125,exceptions,10
cumbres_cmp_s125,hold_slack_ns,0.070213
cumbres_cmp_s125,max_delays_ns,8
cumbres_cmp_s125,period_ns,8
cumbres_cmp_s125,power_mw,51.2922
cumbres_cmp_s125,setup_slack_ns,0.15326
cumbres_cmp_s125,synth_cells,28713
cumbres_cmp_s125,timed_endpoints,35297
cumbres_cmp_s125,wire_length_um,3.06496e+06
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
