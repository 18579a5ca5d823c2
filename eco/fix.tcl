set corners {ss ff}
source flow/settings.tcl

read_db $build/6_start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $build/fix_patch.tcl

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "fix: no cell $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net is driven: its driving cell, or its input pin.
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# FREE SPARES
# A spare is free while its output drives no net.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master cells} $free {
    puts "fix: [llength $cells] free spares of $master"
}

# SPARE CHOICE
# Cells are taken in the order of the patch, from its inputs on. Each goes to
# the nearest free spare of its master from the middle of what it connects
# to: the drivers of existing nets, spares already chosen and the register
# that takes the new next state.
set targets {}
foreach point $fix_points {
    lassign $point cell pin net old_net
    dict set targets $net [centre [find_cell $cell]]
}
set placed {}
set chosen {}
set total 0
foreach entry $fix_cells {
    lassign $entry master connections
    set xs {}
    set ys {}
    dict for {pin name} $connections {
        set where {}
        if {[dict exists $placed $name]} {
            set where [dict get $placed $name]
        } elseif {[dict exists $targets $name]} {
            set where [dict get $targets $name]
        } elseif {[set net [find_net $name]] ne "NULL"} {
            set where [source_of $net]
        }
        if {[llength $where]} {
            lappend xs [lindex $where 0]
            lappend ys [lindex $where 1]
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "fix: no free spare of $master"
    }
    set best ""
    foreach inst [dict get $free $master] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    lassign $best inst distance
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    lappend chosen [list $inst $connections]
    set total [expr {$total + $distance}]
    dict for {pin name} $connections {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} { dict set placed $name [centre $inst] }
    }
    puts [format "fix: %s for %s, %.1f um from the middle of its connections" [$inst getName] $master \
        [expr {double($distance) / $dbu}]]
}

# RECONNECTION
# Inputs leave their tie net for the patch's nets, outputs get new nets, and
# each changed register takes the new next state in place of the old one.
# Spares are dont_touch, which the database also holds against a change of
# their connections, so it is lifted for the edit.
set touched {}
foreach entry $chosen {
    lassign $entry inst connections
    $inst setDoNotTouch 0
    dict for {pin name} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        set net [find_net $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
    $inst setDoNotTouch 1
}
foreach point $fix_points {
    lassign $point cell pin name old_name
    set iterm [[find_cell $cell] findITerm $pin]
    set old [$iterm getNet]
    if {[$old getName] ne [[find_net $old_name] getName]} {
        error "fix: $cell/$pin is on [$old getName], not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $name]
    dict set touched [$old getName] 1
}
puts "fix: [llength $chosen] spares used, [dict size $touched] nets touched"

# ROUTING
# Only the touched nets lose their wires. Every cell stays, fill too, so the
# change is in the signal layers alone.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
for {set try 1} {[catch {detailed_route -output_drc $build/6_final.route.drc.rpt -droute_end_iter 64} message]} {incr try} {
    if {$try > 3 || ![string match *DRT-1231* $message]} { error $message }
    puts "fix: router stopped, $message"
    foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
        set iterm [$block findITerm [string map {\\ {}} $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set touched [[$iterm getNet] getName] 1
    }
}

# CHECKS
set ::clock_tree_built 1
read_sdc $::env(ICE_FIX_SDC)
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
set illegal [expr {[catch {check_placement -verbose} message] ? 1 : 0}]
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unpowered }
    }
}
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
        illegal_placement $illegal unpowered_pins $unpowered unconstrained_endpoints $unconstrained \
        spares_used [llength $chosen] \
        nets_rerouted [dict size $touched]] {
    puts $out "$key $value"
    puts "fix: $key $value"
}
close $out

# DATABASE
# Written ahead of the extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# SPARES USED
set out [open $build/6_final.spares w]
puts $out [format "%-24s %-22s %8s %8s  %s" spare master x_um y_um connections]
foreach entry $chosen {
    lassign $entry inst connections
    lassign [centre $inst] x y
    puts $out [format "%-24s %-22s %8.2f %8.2f  %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $connections]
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
set stage 6_final
source flow/metrics.tcl

# LIMITS
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.limits.rpt
set report [open $build/6_final.limits.rpt]
set limits [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report
set out [open $build/6_final.checks a]
puts $out "limit_violations $limits"
close $out
puts "fix: limit_violations $limits"
