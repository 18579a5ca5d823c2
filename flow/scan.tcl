proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to SDFH"
}

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# The flops in a pin's fan-in, up to a few gates back.
proc fanin_flops {iterm} {
    set flops {}
    set pending [list $iterm]
    set seen {}
    for {set level 0} {$level < 4 && [llength $pending]} {incr level} {
        set next {}
        foreach pin $pending {
            set net [$pin getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    lappend flops $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next $input }
                }
            }
        }
        set pending $next
    }
    return $flops
}

# Orders flops along strips that run north and back south, so that a chain
# starts and ends at the south edge, where its ports are.
proc snake_order {flops strips} {
    set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
    set low [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $low, 1)}]
    set keyed {}
    foreach flop $flops x $xs {
        set strip [expr {min(int(($x - $low) * $strips / $width), $strips - 1)}]
        set y [lindex [$flop getLocation] 1]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Flops of one clock net follow each other in the order given, and the groups
# follow the order of their middle flops. Two flops under different clock
# gates differ in clock arrival by more than a direct scan path's delay, so a
# link between them needs hold buffers.
proc gate_order {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set position {}
    set index 0
    foreach flop $flops {
        dict set position $flop $index
        incr index
    }
    set keyed {}
    dict for {net members} $groups {
        set middle [lindex $members [expr {[llength $members] / 2}]]
        lappend keyed [list [dict get $position $middle] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }
    return $ordered
}

proc stitch_scan_chains {clk_chains} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $domains] {
        if {$clock ni {clk pclk}} {
            error "scan: [llength [dict get $domains $clock]] flops clocked from '$clock'"
        }
    }

    # First stages of synchronizers: flops whose data come from a flop of the other clock.
    set first_stages {}
    dict for {clock flops} $domains {
        foreach flop $flops {
            foreach source [fanin_flops [$flop findITerm D]] {
                if {[clock_source [$source findITerm CLK]] ne $clock} {
                    dict set first_stages [$flop getName] 1
                }
            }
        }
    }

    # Core chains split the core's flops into strips of equal count from west to east.
    set by_x [lsort -real -index 0 [lmap flop [dict get $domains clk] { list [lindex [$flop getLocation] 0] $flop }]]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $clk_chains} {incr chain} {
        set first [expr {$chain * $total / $clk_chains}]
        set last [expr {($chain + 1) * $total / $clk_chains - 1}]
        lappend chains [gate_order [snake_order [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }] 4]]
    }
    lappend chains [gate_order [snake_order [dict get $domains pclk] 2]]

    set report [open $::build/scan_chains.txt w]
    set index 0
    foreach flops $chains {
        # A chain must not end on a synchronizer's first stage, so such a flop moves up one place.
        for {set end [expr {[llength $flops] - 1}]} {$end > 0} {incr end -1} {
            if {![dict exists $first_stages [[lindex $flops end] getName]]} break
            set flops [linsert [lreplace $flops end end] end-1 [lindex $flops end]]
        }

        # The SDFH flops have only QN, so the chain inverts from flop to flop.
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The RTL ties the scan outputs low. The tie and its port buffer go once nothing else reads them.
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port connect $previous
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set driver ""
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} { incr loads } else { set driver [$iterm getInst] }
            }
            if {$loads} break
            odb::dbNet_destroy $old
            if {$driver eq ""} break
            set input [$driver findITerm A]
            set old [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
        }

        set clock [expr {$index < $clk_chains ? "clk" : "pclk"}]
        puts $report "chain $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
        incr index
    }
    close $report
    puts "scan: $index chains stitched, [dict size $first_stages] synchronizer first stages kept off the chain ends"
}
