name,figure,value
psw_port,cell_area_um2,734277
psw_port,core_area_um2,1.70921e+06
psw_port,die_area_um2,1.7702e+06
psw_port,hold_slack_ns,0.0382
psw_port,period_ns,7.272
psw_port,power_mw,71.43
psw_port,setup_slack_ns,-0.091775
psw_port,wire_length_um,2.4319e+06
