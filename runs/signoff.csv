name,figure,value
qer_slice,bench_accepted_per_cycle,1
qer_slice,bench_latency_cycles,9
qer_slice,bench_share_end_ns,10729
qer_slice,bench_share_start_ns,5065
qer_slice,bench_workload_end_ns,4366
qer_slice,bench_workload_start_ns,1062
qer_slice,cell_area_um2,3948.09
qer_slice,core_area_um2,16893.2
qer_slice,die_area_um2,17146.1
qer_slice,excepted_endpoints,0
qer_slice,exceptions,2
qer_slice,hold_slack_ns,0.005038
qer_slice,period_ns,0.943
qer_slice,power_mw,76.6965
qer_slice,setup_slack_ns,0.033896
qer_slice,synth_cells,22117
qer_slice,timed_endpoints,22066
qer_slice,wire_length_um,203307
qer_slice_b0,bench_accepted_per_cycle,1
qer_slice_b0,bench_latency_cycles,9
qer_slice_b0,bench_share_end_ns,10729
qer_slice_b0,bench_share_start_ns,5065
qer_slice_b0,bench_workload_end_ns,4366
qer_slice_b0,bench_workload_start_ns,1062
qer_slice_b0,cell_area_um2,3948.4
qer_slice_b0,core_area_um2,16893.2
qer_slice_b0,die_area_um2,17146.1
qer_slice_b0,excepted_endpoints,0
qer_slice_b0,exceptions,2
qer_slice_b0,hold_slack_ns,0.00649
qer_slice_b0,period_ns,0.943
qer_slice_b0,power_mw,76.6965
qer_slice_b0,setup_slack_ns,0.033894
qer_slice_b0,synth_cells,22117
qer_slice_b0,timed_endpoints,22066
qer_slice_b0,wire_length_um,203316
qer_top,bench_accepted_per_cycle,1
qer_top,bench_latency_cycles,17
qer_top,bench_workload_end_ns,14005
qer_top,bench_workload_start_ns,10701
qer_top,cell_area_um2,7316.65
qer_top,core_area_um2,185531
qer_top,die_area_um2,186726
qer_top,excepted_endpoints,384
qer_top,exceptions,8
qer_top,hold_slack_ns,0.004959
qer_top,max_delays_ns,0.943
qer_top,period_ns,0.943
qer_top,power_mw,623.839
qer_top,setup_slack_ns,0.008337
qer_top,synth_cells,28655
qer_top,timed_endpoints,37178
qer_top,wire_length_um,708673
qer_top_b0,bench_accepted_per_cycle,1
qer_top_b0,bench_latency_cycles,17
qer_top_b0,bench_workload_end_ns,14005
qer_top_b0,bench_workload_start_ns,10701
qer_top_b0,cell_area_um2,7433
qer_top_b0,core_area_um2,185531
qer_top_b0,die_area_um2,186726
qer_top_b0,excepted_endpoints,384
qer_top_b0,exceptions,8
qer_top_b0,hold_slack_ns,0.003794
qer_top_b0,max_delays_ns,0.943
qer_top_b0,period_ns,0.943
qer_top_b0,power_mw,623.88
qer_top_b0,setup_slack_ns,0.002315
qer_top_b0,synth_cells,28655
qer_top_b0,timed_endpoints,37178
qer_top_b0,wire_length_um,712262
