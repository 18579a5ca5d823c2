set corners {ss ff}
# The tree builder reads SRAM views with a clock-tree path on the clock pin,
# so that it balances the SRAM pins that much ahead of the registers.
set sram_libraries [glob $::env(ICE_BUILD)/sram_tree_views/*.lib]
source flow/settings.tcl
source flow/clock_report.tcl

read_db $build/3_place.odb
read_sdc constraints/func.sdc
# scan_en and test_mode are held low in func, but their nets need buffer
# trees within the slew limit all the same, so the layout stages leave them
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7
# The tree is planned on M5 and M6, whose resistance is a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layers {M5 M6}

# TREES
# LVT buffers only, so that no inverter splits a branch. The skew bound keeps
# port registers within the clock check's 30 ps of the mean.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -no_inverters -max_skew 25 -max_slew 70 -apply_ndr none

# TRUNK RULE
# Every clock net that drives no register or SRAM directly gets double spacing.
proc clock_nets {port} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                incr sinks
            }
        }
        dict set nets [$net getName] $sinks
    }
    return $nets
}

create_ndr -name clock_trunk -spacing {M2:M7 *2}
set trunk 0
foreach clock {clk pclk} {
    dict for {name sinks} [clock_nets $clock] {
        if {$sinks == 0} {
            assign_ndr -ndr clock_trunk -net $name
            incr trunk
        }
    }
}
puts "cts: $trunk trunk nets with double spacing"

# REPAIR
# The constraints are read again with the tree built, so that port delays
# follow the mean register arrival.
set ::clock_tree_built 1
source constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/port_budgets.tcl
set_eco_port_budgets
estimate_parasitics -placement
# Registers padded more than 15 ps past their group's mean lose one padding
# buffer (flow/clock_padding.tcl).
source flow/clock_padding.tcl
trim_clock_padding 15
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -sequence {size swap vt_swap unbuffer}
# Hold is mended only at ends that fail, with the constraints' 8 ps of
# uncertainty as the margin. Padding every near miss to 5 ps took about 7,000
# buffers, and the ECO stage mends what extraction shows.
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
clock_report $build/4_cts.clock.rpt 4_cts
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/4_cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/4_cts.hold.rpt
report_tns
report_wns
report_worst_slack -min
report_design_area
set stage 4_cts
source flow/metrics.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
