name,figure,value
qer_slice,bench_accepted_per_cycle,1
qer_slice,bench_latency_cycles,9
qer_slice,bench_share_end_ns,10729
qer_slice,bench_share_start_ns,5065
qer_slice,bench_workload_end_ns,4366
qer_slice,bench_workload_start_ns,1062
qer_slice,cell_area_um2,4043.94
qer_slice,core_area_um2,16961.3
qer_slice,die_area_um2,17214.7
qer_slice,excepted_endpoints,0
qer_slice,exceptions,2
qer_slice,hold_slack_ns,0.009158
qer_slice,period_ns,0.943
qer_slice,power_mw,76.5679
qer_slice,setup_slack_ns,0.036163
qer_slice,synth_cells,22529
qer_slice,timed_endpoints,22426
qer_slice,wire_length_um,208358
qer_slice_b0,bench_accepted_per_cycle,1
qer_slice_b0,bench_latency_cycles,9
qer_slice_b0,bench_share_end_ns,10729
qer_slice_b0,bench_share_start_ns,5065
qer_slice_b0,bench_workload_end_ns,4366
qer_slice_b0,bench_workload_start_ns,1062
qer_slice_b0,cell_area_um2,4044.7
qer_slice_b0,core_area_um2,16961.3
qer_slice_b0,die_area_um2,17214.7
qer_slice_b0,excepted_endpoints,0
qer_slice_b0,exceptions,2
qer_slice_b0,hold_slack_ns,0.005948
qer_slice_b0,period_ns,0.943
qer_slice_b0,power_mw,76.5682
qer_slice_b0,setup_slack_ns,0.036163
qer_slice_b0,synth_cells,22529
qer_slice_b0,timed_endpoints,22426
qer_slice_b0,wire_length_um,208367
qer_top,bench_accepted_per_cycle,1
qer_top,bench_latency_cycles,17
qer_top,bench_workload_end_ns,14005
qer_top,bench_workload_start_ns,10701
qer_top,cell_area_um2,6834.86
qer_top,core_area_um2,186206
qer_top,die_area_um2,187405
qer_top,excepted_endpoints,400
qer_top,exceptions,9
qer_top,hold_slack_ns,0.004854
qer_top,max_delays_ns,0.943
qer_top,period_ns,0.943
qer_top,power_mw,620.8
qer_top,setup_slack_ns,0.019213
qer_top,synth_cells,28991
qer_top,timed_endpoints,37246
qer_top,wire_length_um,691216
qer_top_b0,bench_accepted_per_cycle,1
qer_top_b0,bench_latency_cycles,17
qer_top_b0,bench_workload_end_ns,14005
qer_top_b0,bench_workload_start_ns,10701
qer_top_b0,cell_area_um2,6890.95
qer_top_b0,core_area_um2,186206
qer_top_b0,die_area_um2,187405
qer_top_b0,excepted_endpoints,400
qer_top_b0,exceptions,9
qer_top_b0,hold_slack_ns,0.004582
qer_top_b0,max_delays_ns,0.943
qer_top_b0,period_ns,0.943
qer_top_b0,power_mw,620.816
qer_top_b0,setup_slack_ns,0.017701
qer_top_b0,synth_cells,28991
qer_top_b0,timed_endpoints,37246
qer_top_b0,wire_length_um,690590
