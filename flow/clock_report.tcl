# Clock arrivals by register group, and the SRAM clock offset, for one corner
# of the session. Late arrivals are read at SS and early ones at FF, as the
# setup and hold checks use them.

proc clock_sinks {} {
    set flops {}
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend srams [$inst getName]/clk
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
            lappend flops [$inst getName]/CLK
        }
    }
    return [list $flops $srams]
}

# Register group: the clock, the unit (the first level of the hierarchy) and
# whether a clock gate stands between the root and the flop.
proc sink_group {pin} {
    set unit [lindex [split [string map {. /} $pin] /] 0]
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    set gated free
    set clock none
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { set clock [$bterm getName] }
        if {$clock ne "none"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated gated
            set input [$driver findITerm CLK]
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list $clock $unit $gated]
}

proc pin_arrival {pin kind} {
    set object [sta::find_pin $pin]
    if {$object eq "" || $object eq "NULL"} {
        error "clock report: no pin $pin"
    }
    set value [get_property $object arrival_${kind}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock report: no $kind arrival at $pin"
    }
    return $value
}

# Writes the report and returns the SRAM offsets (mean register arrival
# minus SRAM pin arrival) as a dict, in ps.
proc clock_report {file label} {
    lassign [clock_sinks] flops srams
    set out [open $file w]
    set offsets {}
    foreach {kind corner} {max SS min FF} {
        set groups {}
        set all {}
        foreach pin $flops {
            set arrival [pin_arrival $pin $kind]
            set group [sink_group $pin]
            dict lappend groups $group $arrival
            if {[lindex $group 0] eq "clk"} { lappend all $arrival }
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        puts $out "$label: register clock arrivals at $corner ($kind), ps"
        puts $out [format "%-6s %-24s %-6s %6s %8s %8s %8s %8s" clock unit branch count min mean max skew]
        foreach group [lsort [dict keys $groups]] {
            set values [dict get $groups $group]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-6s %-24s %-6s %6d %8.1f %8.1f %8.1f %8.1f" {*}$group [llength $values] \
                $low $average $high [expr {$high - $low}]]
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $out [format "%-38s %6d %8.1f %8.1f %8.1f %8.1f" "clk, all registers" [llength $all] $low $mean $high [expr {$high - $low}]]
        puts $out ""
        puts $out "$label: SRAM clock pins at $corner ($kind), ps; offset = register mean - pin"
        foreach pin [lsort $srams] {
            set arrival [pin_arrival $pin $kind]
            set offset [expr {$mean - $arrival}]
            dict set offsets $corner $pin $offset
            puts $out [format "%-40s %8.1f %8.1f" $pin $arrival $offset]
        }
        set values [dict values [dict get $offsets $corner]]
        puts $out [format "%-40s %8.1f %8.1f" "SRAM offset min, max" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        puts $out ""
        puts "clock $label $corner: registers mean [format %.1f $mean] skew [format %.1f [expr {$high - $low}]],\
            SRAM offset [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]]"
    }
    close $out
    return $offsets
}
