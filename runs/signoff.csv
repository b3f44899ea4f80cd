name,figure,value
kaval_dte_1g,bench_alias_group_bytes_per_group,2.86
kaval_dte_1g,bench_atb_beats_per_kcycle,1000
kaval_dte_1g,bench_conflict_loop_load_first_bytes_per_group,2.008
kaval_dte_1g,bench_conflict_loop_store_first_bytes_per_group,2.008
kaval_dte_1g,bench_histogram_bytes_per_group,3.976
kaval_dte_1g,bench_ops_per_kcycle,4000
kaval_dte_1g,bench_region_alternate_bytes_per_group,31.989
kaval_dte_1g,bench_region_alternate_lost_percent,87.4
kaval_dte_1g,bench_stack_reload_bytes_per_group,7.088
kaval_dte_1g,bench_stack_reload_lost_percent,43.1
kaval_dte_1g,bench_unrolled_pair_bytes_per_group,3.008
kaval_dte_1g,cell_area_um2,7352.5
kaval_dte_1g,core_area_um2,16239.8
kaval_dte_1g,die_area_um2,16803
kaval_dte_1g,excepted_endpoints,1402
kaval_dte_1g,exceptions,28
kaval_dte_1g,hold_slack_ns,0.011684
kaval_dte_1g,max_delays_ns,13
kaval_dte_1g,period_ns,1
kaval_dte_1g,power_mw,50.0637
kaval_dte_1g,setup_slack_ns,0.049544
kaval_dte_1g,synth_cells,44748
kaval_dte_1g,timed_endpoints,45278
kaval_dte_1g,wire_length_um,440087
kaval_dte_1g_b12,bench_alias_group_bytes_per_group,2.86
kaval_dte_1g_b12,bench_atb_beats_per_kcycle,1000
kaval_dte_1g_b12,bench_conflict_loop_load_first_bytes_per_group,2.008
kaval_dte_1g_b12,bench_conflict_loop_store_first_bytes_per_group,2.008
kaval_dte_1g_b12,bench_histogram_bytes_per_group,3.976
kaval_dte_1g_b12,bench_ops_per_kcycle,4000
kaval_dte_1g_b12,bench_region_alternate_bytes_per_group,31.989
kaval_dte_1g_b12,bench_region_alternate_lost_percent,87.4
kaval_dte_1g_b12,bench_stack_reload_bytes_per_group,7.088
kaval_dte_1g_b12,bench_stack_reload_lost_percent,43.1
kaval_dte_1g_b12,bench_unrolled_pair_bytes_per_group,3.008
kaval_dte_1g_b12,cell_area_um2,9788.9
kaval_dte_1g_b12,core_area_um2,23111.7
kaval_dte_1g_b12,die_area_um2,23782.7
kaval_dte_1g_b12,excepted_endpoints,1402
kaval_dte_1g_b12,exceptions,28
kaval_dte_1g_b12,hold_slack_ns,0.009804
kaval_dte_1g_b12,max_delays_ns,13
kaval_dte_1g_b12,period_ns,1
kaval_dte_1g_b12,power_mw,61.7306
kaval_dte_1g_b12,setup_slack_ns,0.056457
kaval_dte_1g_b12,synth_cells,57903
kaval_dte_1g_b12,timed_endpoints,60066
kaval_dte_1g_b12,wire_length_um,661436
kaval_dte_1g_frame,bench_alias_group_bytes_per_group,2.86
kaval_dte_1g_frame,bench_atb_beats_per_kcycle,1000
kaval_dte_1g_frame,bench_conflict_loop_load_first_bytes_per_group,2.008
kaval_dte_1g_frame,bench_conflict_loop_store_first_bytes_per_group,2.008
kaval_dte_1g_frame,bench_histogram_bytes_per_group,3.976
kaval_dte_1g_frame,bench_ops_per_kcycle,4000
kaval_dte_1g_frame,bench_region_alternate_bytes_per_group,31.989
kaval_dte_1g_frame,bench_region_alternate_lost_percent,87.4
kaval_dte_1g_frame,bench_stack_reload_bytes_per_group,7.088
kaval_dte_1g_frame,bench_stack_reload_lost_percent,43.1
kaval_dte_1g_frame,bench_unrolled_pair_bytes_per_group,3.008
kaval_dte_1g_frame,cell_area_um2,7404.38
kaval_dte_1g_frame,core_area_um2,16239.8
kaval_dte_1g_frame,die_area_um2,16803
kaval_dte_1g_frame,excepted_endpoints,1398
kaval_dte_1g_frame,exceptions,28
kaval_dte_1g_frame,hold_slack_ns,0.012256
kaval_dte_1g_frame,max_delays_ns,13
kaval_dte_1g_frame,period_ns,1
kaval_dte_1g_frame,power_mw,79.2989
kaval_dte_1g_frame,setup_slack_ns,0.048494
kaval_dte_1g_frame,synth_cells,44198
kaval_dte_1g_frame,timed_endpoints,45238
kaval_dte_1g_frame,wire_length_um,411673
