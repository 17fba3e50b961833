name,figure,value
psw_port,bench_cycles,2296
psw_port,bench_sustained_mbps,499.3
psw_port,bench_window_end_ns,10061
psw_port,bench_window_start_ns,4061
psw_port,cell_area_um2,735133
psw_port,core_area_um2,1.70921e+06
psw_port,die_area_um2,1.7702e+06
psw_port,excepted_endpoints,2584
psw_port,exceptions,21
psw_port,hold_slack_ns,0.038063
psw_port,max_delays_ns,7.272
psw_port,period_ns,7.272
psw_port,power_mw,71.4996
psw_port,setup_slack_ns,0
psw_port,synth_cells,27615
psw_port,timed_endpoints,42148
psw_port,wire_length_um,2.43266e+06
