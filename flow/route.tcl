set corners {ss ff}
source flow/settings.tcl
source flow/clock_report.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# scan_en and test_mode are held low in func, but their nets need buffer
# trees within the slew limit all the same, so the layout stages leave them
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/port_budgets.tcl
set_eco_port_budgets
set_routing_layers -signal M2-M7 -clock M4-M7
# Estimates from here on follow the extraction rules that sign-off uses.
set_extraction_rules_file $platform/rcx_patterns.rules

# GLOBAL ROUTE
# The congestion report is emptied before each global route, so that an
# empty one says that no gcell is over capacity (scripts/check_targets.py).
# M2 and M3 lose more capacity than the layers above, because the cells' pins
# and the M2 rails crowd them.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
close [open $build/5_route.congestion.rpt w]
global_route -congestion_report_file $build/5_route.congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# REPAIR ON GLOBAL ROUTES
# No threshold swaps here: the SLVT share is settled after the tree and by
# the threshold recovery below.
repair_design
repair_timing -setup -setup_margin 5 -skip_vt_swap
# Hold is mended only at ends that fail, with the constraints' 8 ps of
# uncertainty as the margin. Padding every near miss to 5 ps took about 7,000
# buffers, and the ECO stage mends what extraction shows.
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
check_placement
close [open $build/5_route.congestion.rpt w]
global_route -congestion_report_file $build/5_route.congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# THRESHOLD RECOVERY
# The setup repair after the tree turns cells to SLVT on paths that met as
# well; those whose paths keep over 40 ps go back to LVT, and none of their
# paths is left under 20 ps (flow/vt_recovery.tcl).
source flow/vt_recovery.tcl
vt_recover 40 20 6 {-global_routing}
report_wns
report_tns
report_worst_slack -min

# FULL ADDER CUTS
# The full adder's pins hold V1 cuts 9 nm off the router's grid. A router via
# on the next M2 track then stands 18 nm from such a cut, partly overlapping,
# which the deck's corner rule V1.S.2 forbids and the technology LEF does not
# state. An obstruction 5 nm larger than each of these cuts keeps the router's
# vias a track further away. It lives in the database from here on, so the
# ECO stage's reroute keeps to it as well.
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set grow [expr {round(0.005 * [$tech getDbUnitsPerMicron])}]
set guarded 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![string match FAx1_ASAP7_75t_* [$master getName]]} continue
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $v1} continue
                    odb::dbBox_create $master $v1 [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
                    incr guarded
                }
            }
        }
    }
}
puts "route: $guarded full adder V1 cuts guarded"

# DETAILED ROUTE
# The technology has no antenna rules, so the router's antenna step checks nothing here.
detailed_route -output_drc $build/5_route.drc.rpt -droute_end_iter 64
check_antennas -report_file $build/5_route.antenna.rpt
set opens [check_wiring]
puts "route: $opens wiring faults"

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/5_route.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/5_route.hold.rpt
report_tns
report_wns
report_worst_slack -min
clock_report $build/5_route.clock.rpt 5_route
set stage 5_route
source flow/metrics.tcl

write_db $build/5_route.odb
write_def $build/5_route.def
