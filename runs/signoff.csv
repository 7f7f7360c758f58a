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
