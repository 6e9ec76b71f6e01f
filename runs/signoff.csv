name,figure,value
qer_slice,bench_accepted_per_cycle,1
qer_slice,bench_latency_cycles,9
qer_slice,bench_share_end_ns,10729
qer_slice,bench_share_start_ns,5065
qer_slice,bench_workload_end_ns,4366
qer_slice,bench_workload_start_ns,1062
qer_slice,cell_area_um2,4052.06
qer_slice,core_area_um2,16961.3
qer_slice,die_area_um2,17214.7
qer_slice,excepted_endpoints,0
qer_slice,exceptions,2
qer_slice,hold_slack_ns,0.010487
qer_slice,period_ns,0.943
qer_slice,power_mw,76.5912
qer_slice,setup_slack_ns,0.039766
qer_slice,synth_cells,22565
qer_slice,timed_endpoints,22430
qer_slice,wire_length_um,208094
qer_slice_b0,bench_accepted_per_cycle,1
qer_slice_b0,bench_latency_cycles,9
qer_slice_b0,bench_share_end_ns,10729
qer_slice_b0,bench_share_start_ns,5065
qer_slice_b0,bench_workload_end_ns,4366
qer_slice_b0,bench_workload_start_ns,1062
qer_slice_b0,cell_area_um2,4053.23
qer_slice_b0,core_area_um2,16961.3
qer_slice_b0,die_area_um2,17214.7
qer_slice_b0,excepted_endpoints,0
qer_slice_b0,exceptions,2
qer_slice_b0,hold_slack_ns,0.006966
qer_slice_b0,period_ns,0.943
qer_slice_b0,power_mw,76.5914
qer_slice_b0,setup_slack_ns,0.039704
qer_slice_b0,synth_cells,22565
qer_slice_b0,timed_endpoints,22430
qer_slice_b0,wire_length_um,208149
qer_top,bench_accepted_per_cycle,1
qer_top,bench_latency_cycles,17
qer_top,bench_workload_end_ns,14005
qer_top,bench_workload_start_ns,10701
qer_top,cell_area_um2,7142.61
qer_top,core_area_um2,186206
qer_top,die_area_um2,187405
qer_top,excepted_endpoints,400
qer_top,exceptions,9
qer_top,hold_slack_ns,0.004336
qer_top,max_delays_ns,0.943
qer_top,period_ns,0.943
qer_top,power_mw,621.703
qer_top,setup_slack_ns,0.012185
qer_top,synth_cells,29017
qer_top,timed_endpoints,37294
qer_top,wire_length_um,694847
qer_top_b0,bench_accepted_per_cycle,1
qer_top_b0,bench_latency_cycles,17
qer_top_b0,bench_workload_end_ns,14005
qer_top_b0,bench_workload_start_ns,10701
qer_top_b0,cell_area_um2,7203.03
qer_top_b0,core_area_um2,186206
qer_top_b0,die_area_um2,187405
qer_top_b0,excepted_endpoints,400
qer_top_b0,exceptions,9
qer_top_b0,hold_slack_ns,0.002784
qer_top_b0,max_delays_ns,0.943
qer_top_b0,period_ns,0.943
qer_top_b0,power_mw,621.711
qer_top_b0,setup_slack_ns,0.016818
qer_top_b0,synth_cells,29017
qer_top_b0,timed_endpoints,37294
qer_top_b0,wire_length_um,687319
