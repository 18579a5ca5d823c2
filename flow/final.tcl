set corners {ss ff}
source flow/settings.tcl
source flow/clock_report.tcl

read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# FILL
# Decaps go first, so that most of the free rows carry capacitance on VDD.
# Each threshold voltage has its own implant, so every flavour is offered and
# the placer matches each gap to its neighbours.
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
# Counts that CI holds at zero: router DRC violations, wiring faults, nets
# without wires, cells off a supply, illegal cells and macros, and endpoints
# without a constraint.
set block [ord::get_db_block]
detailed_route -check_only -output_drc $build/6_final.drc.rpt
set report [open $build/6_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set faults [check_wiring]
check_antennas -report_file $build/6_final.antenna.rpt

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unpowered }
    }
}

set illegal [expr {[catch {check_placement -verbose} message] ? 1 : 0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr illegal }
}

# An input port that drives nothing (apb_paddr[1:0], which the interface
# ignores) is listed too, but ends no path.
check_setup -verbose -unconstrained_endpoints > $build/6_final.unconstrained.rpt
set unconstrained 0
set report [open $build/6_final.unconstrained.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    incr unconstrained
}
close $report

set out [open $build/6_final.checks w]
foreach {key value} [list router_drc $violations wiring_faults $faults unrouted_nets $unrouted \
        unpowered_pins $unpowered illegal_placement $illegal unconstrained_endpoints $unconstrained] {
    puts $out "$key $value"
    puts "final: $key $value"
}
close $out

# PARASITICS AND REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/6_final.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/6_final.hold.rpt
report_tns
report_wns
report_worst_slack -min
clock_report $build/6_final.clock.rpt 6_final
set stage 6_final
source flow/metrics.tcl

# ECO BUDGETS
# The margins above are at the base budgets, these at the ECO revision's.
set_eco_port_budgets
set out [open $build/6_final.metrics a]
dict for {group slack} [port_margins] {
    puts $out "eco_port_${group}_ns $slack"
    puts "metric eco_port_${group}_ns $slack"
}
close $out
source constraints/func.sdc

# LIMITS
# Case analysis hides the slews of the scan_en and test_mode trees from the
# limit report, while sign-off reads them, so the report lifts it.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.limits.rpt
set report [open $build/6_final.limits.rpt]
set limits [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report
set out [open $build/6_final.checks a]
puts $out "limit_violations $limits"
close $out
puts "final: limit_violations $limits"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
