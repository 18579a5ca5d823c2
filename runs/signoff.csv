name,figure,value
ice,bench_iteration_cycles,15914
ice,bench_lanes,2
ice,cell_area_um2,20200.1
ice,core_area_um2,97225.5
ice,die_area_um2,99993.1
ice,excepted_endpoints,992
ice,exceptions,16
ice,hold_slack_ns,0.006251
ice,lane_iteration_cycles,31828
ice,max_delays_ns,0.74
ice,period_ns,0.74
ice,power_mw,159.844
ice,setup_slack_ns,0.008364
ice,synth_cells,109531
ice,timed_endpoints,104957
ice,wire_length_um,1.13711e+06
ice_eco,bench_iteration_cycles,15914
ice_eco,bench_lanes,2
ice_eco,cell_area_um2,20206.8
ice_eco,core_area_um2,97225.5
ice_eco,die_area_um2,99993.1
ice_eco,eco_changed_cells,73
ice_eco,excepted_endpoints,992
ice_eco,exceptions,16
ice_eco,hold_slack_ns,0.006251
ice_eco,lane_iteration_cycles,31828
ice_eco,max_delays_ns,0.74
ice_eco,period_ns,0.74
ice_eco,power_mw,159.851
ice_eco,setup_slack_ns,0.008552
ice_eco,synth_cells,109531
ice_eco,timed_endpoints,104957
ice_eco,wire_length_um,1.14419e+06
ice_eco_fix,bench_iteration_cycles,15914
ice_eco_fix,bench_lanes,2
ice_eco_fix,cell_area_um2,20206.8
ice_eco_fix,core_area_um2,97225.5
ice_eco_fix,die_area_um2,99993.1
ice_eco_fix,excepted_endpoints,992
ice_eco_fix,exceptions,16
ice_eco_fix,hold_slack_ns,0.006251
ice_eco_fix,lane_iteration_cycles,31828
ice_eco_fix,max_delays_ns,0.74
ice_eco_fix,period_ns,0.74
ice_eco_fix,power_mw,159.851
ice_eco_fix,setup_slack_ns,0.008552
ice_eco_fix,synth_cells,109100
ice_eco_fix,timed_endpoints,104957
ice_eco_fix,wire_length_um,1.14423e+06
ice_fix,bench_iteration_cycles,15914
ice_fix,bench_lanes,2
ice_fix,cell_area_um2,20200.1
ice_fix,core_area_um2,97225.5
ice_fix,die_area_um2,99993.1
ice_fix,excepted_endpoints,992
ice_fix,exceptions,16
ice_fix,hold_slack_ns,0.006251
ice_fix,lane_iteration_cycles,31828
ice_fix,max_delays_ns,0.74
ice_fix,period_ns,0.74
ice_fix,power_mw,159.844
ice_fix,setup_slack_ns,0.008364
ice_fix,synth_cells,109100
ice_fix,timed_endpoints,104957
ice_fix,wire_length_um,1.13715e+06
