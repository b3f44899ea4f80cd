name,figure,value
kaval_dte,bench_atb_beats_per_kcycle,1000
kaval_dte,bench_ops_per_kcycle,4000
kaval_dte,cell_area_um2,7059.01
kaval_dte,core_area_um2,16239.8
kaval_dte,die_area_um2,16803
kaval_dte,excepted_endpoints,1398
kaval_dte,exceptions,28
kaval_dte,hold_slack_ns,0.010503
kaval_dte,max_delays_ns,13.333
kaval_dte,period_ns,1.111
kaval_dte,power_mw,71.4064
kaval_dte,setup_slack_ns,0.062151
kaval_dte,synth_cells,41820
kaval_dte,timed_endpoints,44918
kaval_dte,wire_length_um,393244
