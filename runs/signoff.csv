name,figure,value
rpc_bank,bench_cycles,5213
rpc_bank,bench_l2_reads,75
rpc_bank,bench_l2_writes,29
rpc_bank,bench_requests,662
rpc_bank,bench_window_end_ns,1698.7
rpc_bank,bench_window_start_ns,750
rpc_bank,cell_area_um2,4221.33
rpc_bank,core_area_um2,19501.5
rpc_bank,die_area_um2,20149.6
rpc_bank,excepted_endpoints,0
rpc_bank,exceptions,2
rpc_bank,hold_slack_ns,0.007832
rpc_bank,period_ns,0.9434
rpc_bank,power_mw,44.8028
rpc_bank,setup_slack_ns,0.002265
rpc_bank,synth_cells,20821
rpc_bank,timed_endpoints,20656
rpc_bank,wire_length_um,272593
rpc_top,bench_certain_hits,4784
rpc_top,bench_check_reads_per_cycle,1.225
rpc_top,bench_check_writes_per_cycle,0.399
rpc_top,bench_cycles,5638
rpc_top,bench_data_reads_per_cycle,1.225
rpc_top,bench_data_writes_per_cycle,0.399
rpc_top,bench_hit_bytes_per_cycle,64
rpc_top,bench_l2_reads,331
rpc_top,bench_l2_writes,224
rpc_top,bench_max_hit_latency,8
rpc_top,bench_requests,5566
rpc_top,bench_tag_reads_per_cycle,5.313
rpc_top,bench_tag_writes_per_cycle,0.148
rpc_top,bench_window_check_reads_per_cycle,4
rpc_top,bench_window_cycles,1000
rpc_top,bench_window_data_reads_per_cycle,4
rpc_top,bench_window_end_ns,1810.4
rpc_top,bench_window_start_ns,867
rpc_top,bench_window_tag_reads_per_cycle,16
rpc_top,cell_area_um2,4766.48
rpc_top,core_area_um2,242396
rpc_top,die_area_um2,247893
rpc_top,excepted_endpoints,552
rpc_top,exceptions,16
rpc_top,hold_slack_ns,0.002452
rpc_top,max_delays_ns,10.9434
rpc_top,period_ns,0.9434
rpc_top,power_mw,373.482
rpc_top,setup_slack_ns,0.00475
rpc_top,synth_cells,18006
rpc_top,timed_endpoints,20399
rpc_top,wire_length_um,1.60732e+06
