name,figure,value
ice,bench_iteration_cycles,15914
ice,bench_lanes,2
ice,bench_tone_close_cycles,6
ice,cell_area_um2,20719.8
ice,core_area_um2,97225.5
ice,die_area_um2,99993.1
ice,excepted_endpoints,992
ice,exceptions,16
ice,hold_slack_ns,0.00593
ice,lane_iteration_cycles,31828
ice,max_delays_ns,0.74
ice,period_ns,0.74
ice,power_mw,159.742
ice,setup_slack_ns,0.013288
ice,synth_cells,109358
ice,timed_endpoints,105005
ice,wire_length_um,1.15859e+06
ice_eco,bench_iteration_cycles,15914
ice_eco,bench_lanes,2
ice_eco,bench_tone_close_cycles,6
ice_eco,cell_area_um2,20726.5
ice_eco,core_area_um2,97225.5
ice_eco,die_area_um2,99993.1
ice_eco,eco_changed_cells,78
ice_eco,excepted_endpoints,992
ice_eco,exceptions,16
ice_eco,hold_slack_ns,0.00593
ice_eco,lane_iteration_cycles,31828
ice_eco,max_delays_ns,0.74
ice_eco,period_ns,0.74
ice_eco,power_mw,159.75
ice_eco,setup_slack_ns,0.013442
ice_eco,synth_cells,109358
ice_eco,timed_endpoints,105005
ice_eco,wire_length_um,1.16562e+06
