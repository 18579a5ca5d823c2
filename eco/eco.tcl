set corners {ss ff}
source flow/settings.tcl
source flow/clock_report.tcl
source eco/clock_network.tcl

read_db $build/6_base.odb
set ::clock_tree_built 1
read_sdc constraints/eco/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules
set rules [list -ext_model_file $platform/rcx_patterns.rules]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PROCEDURES
# Worst setup and hold slack of each ECO interface, in ps.
proc port_slacks {label} {
    set found {}
    foreach {name side ports} {
        llr_inputs from {llr_valid llr_data[*] llr_tag[*]}
        llr_ready to llr_ready
        eq_outputs to {eq_valid eq_last eq_data[*]}
        eq_ready from eq_ready
    } {
        foreach delay {max min} {
            set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1]
            set slack [get_property [lindex $paths 0] slack]
            dict set found $name $delay $slack
        }
        puts [format "eco: %-10s %-10s setup %7.1f hold %7.1f" $label $name \
            [dict get $found $name max] [dict get $found $name min]]
    }
    return $found
}

# Cells (fill aside) with their master and place, and every signal net with
# its pins.
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Cells added, resized, moved and removed since a snapshot (a resized cell
# that the legalizer shifted counts as moved too), and the nets whose wires
# no longer fit: new or rewired nets, and the nets of every changed cell.
proc layout_changes {snapshot} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    set changes [dict create added {} resized {} moved {} removed {} nets {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set kinds {}
        if {![dict exists $cells $name]} {
            lappend kinds added
        } else {
            lassign [dict get $cells $name] was x y orient
            if {[$master getName] ne $was} { lappend kinds resized }
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend kinds moved }
        }
        if {![llength $kinds]} continue
        foreach kind $kinds { dict lappend changes $kind $name }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set changes nets [$net getName] 1
            }
        }
    }
    foreach name [dict keys $cells] {
        if {[$block findInst $name] eq "NULL"} { dict lappend changes removed $name }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $changes nets $name]} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        if {![dict exists $nets $name] || [lsort $pins] ne [dict get $nets $name]} {
            dict set changes nets $name 1
        }
    }
    return $changes
}

# Legalizes the cells changed since the snapshot with every other cell
# locked, then routes again the nets that they touch, with the nets given.
# The router can stop with DRT-1231 on a pin without access, at times on a
# net that was not touched: that net's wires go too, and it runs again, up
# to three times.
proc settle {snapshot extra_nets report} {
    set block [ord::get_db_block]
    set changes [layout_changes $snapshot]
    set changed {}
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] { dict set changed $name 1 }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    set changes [layout_changes $snapshot]
    set nets [dict keys [dict get $changes nets]]
    lappend nets {*}$extra_nets
    set nets [lsort -unique $nets]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    for {set try 1} {[catch {detailed_route -output_drc $report -droute_end_iter 64} message]} {incr try} {
        if {$try > 3 || ![string match *DRT-1231* $message]} { error $message }
        puts "eco: router stopped, $message"
        foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
            set iterm [$block findITerm [string map {\\ {}} $name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    return [llength $nets]
}

# BASE
extract_parasitics -for_timing {*}$rules
set before [port_slacks base]
set base [layout_snapshot]

# FROZEN CELLS
# Clock cells, clock nets, registers and SRAMs are dont_touch for every repair
# below, so that the tree and every insertion delay stay as built.
lassign [clock_network {clk pclk}] clock_cells clock_nets clock_sinks
dict for {name inst} $clock_cells { $inst setDoNotTouch 1 }
dict for {name net} $clock_nets { $net setDoNotTouch 1 }
foreach pin $clock_sinks { [$block findInst [string range $pin 0 [string last / $pin]-1]] setDoNotTouch 1 }
puts "eco: [dict size $clock_cells] clock cells, [dict size $clock_nets] clock nets, [llength $clock_sinks] clock pins held"

# FILL REMOVAL
remove_fillers
global_route -start_incremental

# EQUALIZED PINS
# The group keeps its pitch of the east edge and moves to the east end of the
# north edge, over the last macro pair, as near as it can stand to the output
# registers. eq_ready, the one input that reaches logic, takes the east end.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set east_end [expr {[[$block getCoreArea] xMax] / double($dbu) - 1.0}]
set pitch 0.54
set eq_pins [list eq_valid eq_last]
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend eq_pins "eq_data\[$bit\]" }
lappend eq_pins eq_ready
set moved_nets {}
set count [llength $eq_pins]
set index 0
foreach name $eq_pins {
    set x [expr {$east_end - ($count - 1 - $index) * $pitch}]
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -force_to_die_boundary
    lappend moved_nets [[[$block findBTerm $name] getNet] getName]
    incr index
}

# INPUT BUFFER CHAINS
# The base's hold buffers on eq_ready stand ahead of its fanout, where they
# also delay the clock gate enables that set its setup slack. The chain of
# single buffers behind each moved input goes, and hold repair puts back only
# what the registers need, on their own branches.
set chain {}
foreach name $eq_pins {
    set net [[$block findBTerm $name] getNet]
    if {[[$block findBTerm $name] getIoType] ne "INPUT"} continue
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        lappend chain [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}
if {[llength $chain]} {
    remove_buffers {*}$chain
}
puts "eco: [llength $chain] buffers taken off the moved inputs: $chain"

# PORT BUFFERS
# Each moved port gets a buffer in the highest row below its pin, the top of
# a north channel or of the spine, to drive the wire over the macro band.
proc row_below {x} {
    set top ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$top eq "" || [$box yMax] > [lindex $top 1]} { set top [list [$box yMin] [$box yMax]] }
    }
    return [expr {([lindex $top 0] + [lindex $top 1]) / 2}]
}
foreach name $eq_pins {
    set bterm [$block findBTerm $name]
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    set y [row_below $x]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_port -net_name eco_port_net
}
set rerouted [settle $base $moved_nets $build/6_final.route1.drc.rpt]
puts "eco: pins and port buffers, $rerouted nets routed again"
extract_parasitics -for_timing {*}$rules
set moved [port_slacks pins]

# TIMING REPAIR
# Rounds of repair against the ECO budgets on extracted wires, each settled
# and routed like the pins. Setup repair swaps no pins, rebuilds no logic and
# moves no cells, and the last gasp is left out because it reaches into the
# clock tree. Hold is mended only where it misses.
# The setup margin of 10 ps covers the difference between this timing and the
# sign-off's. The base keeps more than that on its other endpoints (+11.6 ps
# in run 007), so in practice only the ECO's interfaces are repaired.
set margin 10
for {set round 1} {$round <= 3} {incr round} {
    if {[sta::worst_slack_cmd max] >= $margin * 1e-12 && [sta::worst_slack_cmd min] >= 0} break
    set start [layout_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_last_gasp
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again
    set rerouted [settle $start {} $build/6_final.route[expr {$round + 1}].drc.rpt]
    puts "eco: repair round $round, $rerouted nets routed again"
    if {$rerouted == 0} break
    extract_parasitics -for_timing {*}$rules
    port_slacks "round $round"
    report_wns
    report_worst_slack -min
}

# FILL
set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $build/6_final.drc.rpt
set report [open $build/6_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set faults [check_wiring]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set illegal [expr {[catch {check_placement -verbose} message] ? 1 : 0}]
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unpowered }
    }
}
# An input port that drives nothing (apb_paddr[1:0]) is listed too, but ends
# no path. The test inputs are held low again for this check, as in the
# constraints, or every scan enable pin would count.
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_setup -verbose -unconstrained_endpoints > $build/6_final.unconstrained.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
set unconstrained 0
set report [open $build/6_final.unconstrained.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    incr unconstrained
}
close $report

# CHANGES AGAINST THE BASE
set changes [layout_changes $base]
set out [open $build/6_final.checks w]
foreach {key value} [list router_drc $violations wiring_faults $faults unrouted_nets $unrouted \
        illegal_placement $illegal unpowered_pins $unpowered unconstrained_endpoints $unconstrained cells_added [llength [dict get $changes added]] \
        cells_resized [llength [dict get $changes resized]] cells_moved [llength [dict get $changes moved]] \
        cells_removed [llength [dict get $changes removed]] nets_rerouted [dict size [dict get $changes nets]]] {
    puts $out "$key $value"
    puts "eco: $key $value"
}
close $out

# DATABASE
# Written ahead of the extraction, which drops the router's patches.
dict for {name inst} $clock_cells { $inst setDoNotTouch 0 }
dict for {name net} $clock_nets { $net setDoNotTouch 0 }
foreach pin $clock_sinks { [$block findInst [string range $pin 0 [string last / $pin]-1]] setDoNotTouch 0 }
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS AND REPORTS
extract_parasitics -for_timing {*}$rules
write_spef $build/6_final.spef
set after [port_slacks final]
set out [open $build/6_final.ports w]
puts $out [format "%-12s %-6s %9s %9s %9s" interface check base pins final]
foreach name {llr_inputs llr_ready eq_outputs eq_ready} {
    foreach delay {max min} check {setup hold} {
        puts $out [format "%-12s %-6s %9.1f %9.1f %9.1f" $name $check [dict get $before $name $delay] \
            [dict get $moved $name $delay] [dict get $after $name $delay]]
    }
}
close $out
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/6_final.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/6_final.hold.rpt
report_tns
report_wns
report_worst_slack -min
clock_report $build/6_final.clock.rpt 6_final
set stage 6_final
source flow/metrics.tcl

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.limits.rpt
set report [open $build/6_final.limits.rpt]
set limits [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report
set out [open $build/6_final.checks a]
puts $out "limit_violations $limits"
close $out
puts "eco: limit_violations $limits"

