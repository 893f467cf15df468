name,figure,value
crake_oce,bench_cycles_per_trajectory,1024
crake_oce,cell_area_um2,4901.37
crake_oce,core_area_um2,118046
crake_oce,die_area_um2,118273
crake_oce,excepted_endpoints,0
crake_oce,exceptions,1
crake_oce,hold_slack_ns,0.010109
crake_oce,period_ns,0.937
crake_oce,power_mw,231.009
crake_oce,setup_slack_ns,0.158602
crake_oce,synth_cells,20513
crake_oce,timed_endpoints,42107
crake_oce,wire_length_um,912244
crake_oce_1200,bench_cycles_per_trajectory,1024
crake_oce_1200,cell_area_um2,4883.44
crake_oce_1200,core_area_um2,118046
crake_oce_1200,die_area_um2,118273
crake_oce_1200,excepted_endpoints,0
crake_oce_1200,exceptions,1
crake_oce_1200,hold_slack_ns,0.009926
crake_oce_1200,period_ns,0.833
crake_oce_1200,power_mw,263.355
crake_oce_1200,setup_slack_ns,0.061409
crake_oce_1200,synth_cells,20600
crake_oce_1200,timed_endpoints,42107
crake_oce_1200,wire_length_um,893025
crake_oce_12tile,bench_cycles_per_trajectory,1024
crake_oce_12tile,cell_area_um2,3830.79
crake_oce_12tile,core_area_um2,92299.1
crake_oce_12tile,die_area_um2,92513.2
crake_oce_12tile,excepted_endpoints,0
crake_oce_12tile,exceptions,1
crake_oce_12tile,hold_slack_ns,0.010066
crake_oce_12tile,period_ns,0.937
crake_oce_12tile,power_mw,194.475
crake_oce_12tile,setup_slack_ns,0.102243
crake_oce_12tile,synth_cells,17215
crake_oce_12tile,timed_endpoints,35170
crake_oce_12tile,wire_length_um,674310
crake_oce_eco,bench_cycles_per_trajectory,1024
crake_oce_eco,cell_area_um2,4903.98
crake_oce_eco,core_area_um2,118046
crake_oce_eco,die_area_um2,118273
crake_oce_eco,excepted_endpoints,0
crake_oce_eco,exceptions,1
crake_oce_eco,hold_slack_ns,0.010109
crake_oce_eco,period_ns,0.937
crake_oce_eco,power_mw,231.014
crake_oce_eco,setup_slack_ns,0.124417
crake_oce_eco,synth_cells,20827
crake_oce_eco,timed_endpoints,42107
crake_oce_eco,wire_length_um,912925
crake_tile,bench_cycles_per_trajectory,1024
crake_tile,cell_area_um2,2195.98
crake_tile,core_area_um2,3499.2
crake_tile,die_area_um2,3659.87
crake_tile,excepted_endpoints,0
crake_tile,exceptions,1
crake_tile,hold_slack_ns,0.010942
crake_tile,period_ns,0.937
crake_tile,power_mw,7.7642
crake_tile,setup_slack_ns,0.04762
crake_tile,synth_cells,12411
crake_tile,timed_endpoints,9227
crake_tile,wire_length_um,89965
crake_tile_1200,bench_cycles_per_trajectory,1024
crake_tile_1200,cell_area_um2,2247.99
crake_tile_1200,core_area_um2,3499.2
crake_tile_1200,die_area_um2,3659.87
crake_tile_1200,excepted_endpoints,0
crake_tile_1200,exceptions,1
crake_tile_1200,hold_slack_ns,0.008925
crake_tile_1200,period_ns,0.833
crake_tile_1200,power_mw,8.98395
crake_tile_1200,setup_slack_ns,0.03559
crake_tile_1200,synth_cells,13024
crake_tile_1200,timed_endpoints,9227
crake_tile_1200,wire_length_um,90940.5
