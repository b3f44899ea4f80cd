name,figure,value
kaval_dte,bench_alias_group_bytes_per_group,2.857
kaval_dte,bench_atb_beats_per_kcycle,1000
kaval_dte,bench_conflict_loop_load_first_bytes_per_group,2.008
kaval_dte,bench_conflict_loop_store_first_bytes_per_group,2.008
kaval_dte,bench_histogram_bytes_per_group,3.975
kaval_dte,bench_ops_per_kcycle,4000
kaval_dte,bench_region_alternate_bytes_per_group,31.989
kaval_dte,bench_region_alternate_lost_percent,87.4
kaval_dte,bench_stack_reload_bytes_per_group,7.088
kaval_dte,bench_stack_reload_lost_percent,43.1
kaval_dte,bench_unrolled_pair_bytes_per_group,3.008
kaval_dte,cell_area_um2,7163.12
kaval_dte,core_area_um2,16239.8
kaval_dte,die_area_um2,16803
kaval_dte,excepted_endpoints,1398
kaval_dte,exceptions,28
kaval_dte,hold_slack_ns,0.011756
kaval_dte,max_delays_ns,13.333
kaval_dte,period_ns,1.111
kaval_dte,power_mw,71.3634
kaval_dte,setup_slack_ns,0.111482
kaval_dte,synth_cells,43399
kaval_dte,timed_endpoints,45238
kaval_dte,wire_length_um,413127
kaval_dte_geometry,bench_alias_group_bytes_per_group,2.854
kaval_dte_geometry,bench_atb_beats_per_kcycle,1000
kaval_dte_geometry,bench_conflict_loop_load_first_bytes_per_group,2.008
kaval_dte_geometry,bench_conflict_loop_store_first_bytes_per_group,2.008
kaval_dte_geometry,bench_histogram_bytes_per_group,3.974
kaval_dte_geometry,bench_ops_per_kcycle,4000
kaval_dte_geometry,bench_region_alternate_bytes_per_group,31.989
kaval_dte_geometry,bench_region_alternate_lost_percent,87.4
kaval_dte_geometry,bench_stack_reload_bytes_per_group,7.088
kaval_dte_geometry,bench_stack_reload_lost_percent,43.1
kaval_dte_geometry,bench_unrolled_pair_bytes_per_group,3.008
kaval_dte_geometry,cell_area_um2,7165.05
kaval_dte_geometry,core_area_um2,16239.8
kaval_dte_geometry,die_area_um2,16803
kaval_dte_geometry,excepted_endpoints,1398
kaval_dte_geometry,exceptions,28
kaval_dte_geometry,hold_slack_ns,0.011759
kaval_dte_geometry,max_delays_ns,13.333
kaval_dte_geometry,period_ns,1.111
kaval_dte_geometry,power_mw,71.2725
kaval_dte_geometry,setup_slack_ns,0.109842
kaval_dte_geometry,synth_cells,43150
kaval_dte_geometry,timed_endpoints,45238
kaval_dte_geometry,wire_length_um,414597
