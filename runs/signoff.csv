name,figure,value
tdec,bench_window_cycles,3
tdec,cell_area_um2,276538
tdec,core_area_um2,5.74159e+06
tdec,die_area_um2,5.80721e+06
tdec,excepted_endpoints,204
tdec,exceptions,8
tdec,hold_slack_ns,0.061819
tdec,max_delays_ns,33.333
tdec,period_ns,13.333
tdec,power_mw,70.741
tdec,setup_slack_ns,1.24724
tdec,synth_cells,17465
tdec,timed_endpoints,24606
tdec,wire_length_um,1.73892e+06
