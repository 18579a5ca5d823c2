name,figure,value
ice,bench_iteration_cycles,15914
ice,bench_lanes,2
ice,cell_area_um2,21884.7
ice,core_area_um2,97225.5
ice,die_area_um2,99993.1
ice,excepted_endpoints,992
ice,exceptions,16
ice,hold_slack_ns,0.003565
ice,lane_iteration_cycles,31828
ice,max_delays_ns,0.74
ice,period_ns,0.74
ice,power_mw,283.095
ice,setup_slack_ns,0.016682
ice,synth_cells,110240
ice,timed_endpoints,104891
ice,wire_length_um,1.19165e+06
