name,figure,value
crake_tile,bench_cycles_per_trajectory,1024
crake_tile,cell_area_um2,2135.14
crake_tile,core_area_um2,3499.2
crake_tile,die_area_um2,3659.87
crake_tile,excepted_endpoints,0
crake_tile,exceptions,2
crake_tile,hold_slack_ns,0.010235
crake_tile,period_ns,0.937
crake_tile,power_mw,7.59856
crake_tile,setup_slack_ns,0.042547
crake_tile,synth_cells,12411
crake_tile,timed_endpoints,7396
crake_tile,wire_length_um,87633.1
