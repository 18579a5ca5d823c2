set corners {ss ff}
source flow/settings.tcl
source flow/clock_report.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# scan_en and test_mode are held low in func, but their nets need buffer
# trees within the slew limit all the same, so the layout stages leave them
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/port_budgets.tcl
set_eco_port_budgets
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules

# TIMING ECO
# Setup, hold and the slew and load limits are repaired on extracted wires.
# Each round sizes or adds cells, routes only the nets that it touched and
# extracts again, and a round that loses is taken back. No cell changes its
# threshold voltage, so that the SLVT share stays where the tree left it.
set rules [list -ext_model_file $platform/rcx_patterns.rules]
repair_routed_timing -rounds 4 -setup_margin 3 -hold_margin 3 -extract_args $rules \
    -repair_args {-skip_vt_swap} -route_args {-droute_end_iter 64}

# REPORTS
extract_parasitics -for_timing {*}$rules
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/5_eco.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/5_eco.hold.rpt
report_tns
report_wns
report_worst_slack -min
clock_report $build/5_eco.clock.rpt 5_eco
set stage 5_eco
source flow/metrics.tcl

write_db $build/5_eco.odb
write_def $build/5_eco.def
