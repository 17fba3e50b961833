name,figure,value
psw_port,bench_bound_mbps,499.9
psw_port,bench_cycles,2296
psw_port,bench_sustained_mbps,499.3
psw_port,bench_window_end_ns,10061
psw_port,bench_window_start_ns,4061
psw_port,cell_area_um2,683793
psw_port,core_area_um2,1.60094e+06
psw_port,die_area_um2,1.65999e+06
psw_port,excepted_endpoints,2596
psw_port,exceptions,21
psw_port,hold_slack_ns,0.008811
psw_port,max_delays_ns,7.272
psw_port,period_ns,7.272
psw_port,power_mw,41.4033
psw_port,setup_slack_ns,0
psw_port,synth_cells,20509
psw_port,timed_endpoints,42902
psw_port,wire_length_um,2.18181e+06
psw_top,bench_cycles,2296
psw_top,bench_gen1_mbps,248
psw_top,bench_mixed_mbps,361.5
psw_top,bench_sustained_mbps,499.3
psw_top,bench_window_end_ns,10061
psw_top,bench_window_start_ns,4061
psw_top,cell_area_um2,828243
psw_top,core_area_um2,1.00009e+07
psw_top,die_area_um2,1.02234e+07
psw_top,excepted_endpoints,735
psw_top,exceptions,54
psw_top,hold_slack_ns,0.028278
psw_top,max_delays_ns,10.272
psw_top,multicycles,3
psw_top,period_ns,7.272
psw_top,power_mw,233.604
psw_top,setup_slack_ns,0.063039
psw_top,synth_cells,21195
psw_top,timed_endpoints,31578
psw_top,wire_length_um,6.29979e+06
