name,figure,value
tdec,bench_window_cycles,3
tdec,cell_area_um2,312407
tdec,core_area_um2,5.74159e+06
tdec,die_area_um2,5.80721e+06
tdec,excepted_endpoints,6188
tdec,exceptions,11
tdec,hold_slack_ns,0.091752
tdec,max_delays_ns,33.333
tdec,period_ns,13.333
tdec,power_mw,72.1711
tdec,setup_slack_ns,2.98916
tdec,synth_cells,17825
tdec,timed_endpoints,19072
tdec,wire_length_um,1.85555e+06
tdec-recstall,bench_window_cycles,3
tdec-recstall,cell_area_um2,292735
tdec-recstall,core_area_um2,5.74159e+06
tdec-recstall,die_area_um2,5.80721e+06
tdec-recstall,excepted_endpoints,6068
tdec-recstall,exceptions,10
tdec-recstall,hold_slack_ns,0.083439
tdec-recstall,max_delays_ns,33.333
tdec-recstall,period_ns,13.333
tdec-recstall,power_mw,71.2401
tdec-recstall,setup_slack_ns,2.07052
tdec-recstall,synth_cells,17762
tdec-recstall,timed_endpoints,18844
tdec-recstall,wire_length_um,1.80825e+06
tdec-stallhold,bench_window_cycles,3
tdec-stallhold,cell_area_um2,309031
tdec-stallhold,core_area_um2,5.74159e+06
tdec-stallhold,die_area_um2,5.80721e+06
tdec-stallhold,excepted_endpoints,6149
tdec-stallhold,exceptions,11
tdec-stallhold,hold_slack_ns,0.095698
tdec-stallhold,max_delays_ns,33.333
tdec-stallhold,period_ns,13.333
tdec-stallhold,power_mw,71.7619
tdec-stallhold,setup_slack_ns,2.50696
tdec-stallhold,synth_cells,17847
tdec-stallhold,timed_endpoints,18956
tdec-stallhold,wire_length_um,1.85522e+06
