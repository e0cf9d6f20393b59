name,figure,value
rysyn_mvm,bench_contrib_per_kcycle,3851
rysyn_mvm,bench_peak_end_ns,2964.49
rysyn_mvm,bench_peak_start_ns,711.987
rysyn_mvm,cell_area_um2,21687.6
rysyn_mvm,core_area_um2,62315.2
rysyn_mvm,die_area_um2,64499.6
rysyn_mvm,excepted_endpoints,42959
rysyn_mvm,exceptions,31
rysyn_mvm,hold_slack_ns,0.004931
rysyn_mvm,max_delays_ns,1
rysyn_mvm,period_ns,1.1223
rysyn_mvm,power_mw,69.9539
rysyn_mvm,setup_slack_ns,0.011708
rysyn_mvm,synth_cells,135223
rysyn_mvm,timed_endpoints,136132
rysyn_mvm,wire_length_um,997851
