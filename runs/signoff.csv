name,figure,value
mti_tile,cell_area_um2,4083.79
mti_tile,core_area_um2,7014.73
mti_tile,die_area_um2,7214.12
mti_tile,excepted_endpoints,0
mti_tile,exceptions,4
mti_tile,hold_slack_ns,0.008945
mti_tile,period_ns,1
mti_tile,power_mw,13.697
mti_tile,setup_slack_ns,0.03252
mti_tile,synth_cells,30333
mti_tile,timed_endpoints,11168
mti_tile,wire_length_um,132033
mti_top,bench_cycles,1333
mti_top,bench_leaf_update_cycles_max,25
mti_top,bench_tests_per_cycle,16
mti_top,bench_window_end_ns,1243
mti_top,bench_window_start_ns,193
mti_top,cell_area_um2,12766.7
mti_top,core_area_um2,193757
mti_top,die_area_um2,203080
mti_top,excepted_endpoints,493
mti_top,exceptions,13
mti_top,hold_slack_ns,0.011818
mti_top,max_delays_ns,26.5
mti_top,period_ns,1
mti_top,power_mw,336.466
mti_top,setup_slack_ns,0.04185
mti_top,synth_cells,50841
mti_top,timed_endpoints,73511
mti_top,wire_length_um,2.15292e+06
