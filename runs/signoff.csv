name,figure,value
mti_tile,cell_area_um2,4335.68
mti_tile,core_area_um2,7014.73
mti_tile,die_area_um2,7214.12
mti_tile,excepted_endpoints,0
mti_tile,exceptions,4
mti_tile,hold_slack_ns,0.009759
mti_tile,period_ns,1
mti_tile,power_mw,13.8323
mti_tile,setup_slack_ns,0.031522
mti_tile,synth_cells,27746
mti_tile,timed_endpoints,11168
mti_tile,wire_length_um,131480
