name,figure,value
rpc_bank,bench_certain_hits,4784
rpc_bank,bench_check_reads_per_cycle,1.225
rpc_bank,bench_check_writes_per_cycle,0.399
rpc_bank,bench_cycles,5638
rpc_bank,bench_data_reads_per_cycle,1.225
rpc_bank,bench_data_writes_per_cycle,0.399
rpc_bank,bench_hit_bytes_per_cycle,64
rpc_bank,bench_l2_reads,331
rpc_bank,bench_l2_writes,224
rpc_bank,bench_max_hit_latency,8
rpc_bank,bench_requests,5566
rpc_bank,bench_tag_reads_per_cycle,5.313
rpc_bank,bench_tag_writes_per_cycle,0.148
rpc_bank,bench_window_check_reads_per_cycle,4
rpc_bank,bench_window_cycles,1000
rpc_bank,bench_window_data_reads_per_cycle,4
rpc_bank,bench_window_end_ns,1810.4
rpc_bank,bench_window_start_ns,867
rpc_bank,bench_window_tag_reads_per_cycle,16
rpc_bank,cell_area_um2,4209.1
rpc_bank,core_area_um2,19501.5
rpc_bank,die_area_um2,20157.2
rpc_bank,excepted_endpoints,0
rpc_bank,exceptions,2
rpc_bank,hold_slack_ns,0.006683
rpc_bank,period_ns,0.9434
rpc_bank,power_mw,42.1247
rpc_bank,setup_slack_ns,-0.001238
rpc_bank,synth_cells,20873
rpc_bank,timed_endpoints,20656
rpc_bank,wire_length_um,275898
