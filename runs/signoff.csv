name,figure,value
aln_engine,bench_cycles,26422
aln_engine,bench_exact_read_slots,150
aln_engine,bench_idle_end_ns,4880
aln_engine,bench_idle_start_ns,876
aln_engine,bench_lane_ext_per_cycle,0.983
aln_engine,bench_mbist_cycles,2628
aln_engine,bench_pair_reference_cycles,459
aln_engine,bench_truncated_reads,64
aln_engine,bench_workload_end_ns,18499
aln_engine,bench_workload_start_ns,11715
aln_engine,cell_area_um2,18384.4
aln_engine,core_area_um2,73440.7
aln_engine,die_area_um2,75835.1
aln_engine,excepted_endpoints,9326
aln_engine,exceptions,22
aln_engine,hold_slack_ns,0.011307
aln_engine,max_delays_ns,0.833
aln_engine,multicycles,3
aln_engine,period_ns,0.833
aln_engine,power_mw,157.773
aln_engine,setup_slack_ns,0.005028
aln_engine,synth_cells,81216
aln_engine,timed_endpoints,203773
aln_engine,wire_length_um,1.57351e+06
aln_engine_1_3,bench_cycles,26422
aln_engine_1_3,bench_exact_read_slots,150
aln_engine_1_3,bench_idle_end_ns,4880
aln_engine_1_3,bench_idle_start_ns,876
aln_engine_1_3,bench_lane_ext_per_cycle,0.983
aln_engine_1_3,bench_mbist_cycles,2628
aln_engine_1_3,bench_pair_reference_cycles,459
aln_engine_1_3,bench_truncated_reads,64
aln_engine_1_3,bench_workload_end_ns,18499
aln_engine_1_3,bench_workload_start_ns,11715
aln_engine_1_3,cell_area_um2,18391
aln_engine_1_3,core_area_um2,73440.7
aln_engine_1_3,die_area_um2,75835.1
aln_engine_1_3,excepted_endpoints,9414
aln_engine_1_3,exceptions,26
aln_engine_1_3,hold_slack_ns,0.011307
aln_engine_1_3,max_delays_ns,0.833
aln_engine_1_3,multicycles,3
aln_engine_1_3,period_ns,0.833
aln_engine_1_3,power_mw,157.79
aln_engine_1_3,setup_slack_ns,0.002352
aln_engine_1_3,synth_cells,80761
aln_engine_1_3,timed_endpoints,203789
aln_engine_1_3,wire_length_um,1.57503e+06
aln_engine_eco,bench_cycles,26422
aln_engine_eco,bench_exact_read_slots,150
aln_engine_eco,bench_idle_end_ns,4880
aln_engine_eco,bench_idle_start_ns,876
aln_engine_eco,bench_lane_ext_per_cycle,0.983
aln_engine_eco,bench_mbist_cycles,2628
aln_engine_eco,bench_pair_reference_cycles,459
aln_engine_eco,bench_truncated_reads,64
aln_engine_eco,bench_workload_end_ns,18499
aln_engine_eco,bench_workload_start_ns,11715
aln_engine_eco,cell_area_um2,18389.5
aln_engine_eco,core_area_um2,73440.7
aln_engine_eco,die_area_um2,75835.1
aln_engine_eco,excepted_endpoints,9406
aln_engine_eco,exceptions,24
aln_engine_eco,hold_slack_ns,0.011307
aln_engine_eco,max_delays_ns,0.833
aln_engine_eco,multicycles,3
aln_engine_eco,period_ns,0.833
aln_engine_eco,power_mw,157.783
aln_engine_eco,setup_slack_ns,0.004981
aln_engine_eco,synth_cells,80457
aln_engine_eco,timed_endpoints,203777
aln_engine_eco,wire_length_um,1.57466e+06
