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
# extracts again, and a round that loses is taken back. With the spare cells
# the tree came out one level deeper, and at the default area price and
# without threshold swaps the repair stopped at +1 ps. Here a period
# percent may cost up to 10% of area, threshold swaps are allowed (the SLVT
# share rose from 15.21% to 15.48% in the trial), and rounds with small
# gains are kept (runs/020-spares-and-fix.rst).
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set_opt_config -area_per_period 10
repair_routed_timing -rounds 6 -setup_margin 12 -hold_margin 3 -all_gains -level -extract_args $rules \
    -route_args {-droute_end_iter 64}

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
