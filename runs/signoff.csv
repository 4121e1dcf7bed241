name,figure,value
tdec,bench_window_cycles,3
tdec,cell_area_um2,282543
tdec,core_area_um2,5.74159e+06
tdec,die_area_um2,5.80721e+06
tdec,excepted_endpoints,184
tdec,exceptions,8
tdec,hold_slack_ns,0.085501
tdec,max_delays_ns,33.333
tdec,period_ns,13.333
tdec,power_mw,71.2216
tdec,setup_slack_ns,1.01738
tdec,synth_cells,17734
tdec,timed_endpoints,24596
tdec,wire_length_um,1.75708e+06
