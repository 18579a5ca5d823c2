proc trim_clock_padding {limit_ps} {
    lassign [clock_sinks] flops srams
    set arrivals [dict create]
    set groups [dict create]
    set members [dict create]
    foreach pin $flops {
        set arrival [pin_arrival $pin max]
        set group [sink_group $pin]
        dict set arrivals $pin $arrival
        dict set groups $pin $group
        dict lappend members $group $arrival
    }
    set means [dict create]
    dict for {group values} $members {
        dict set means $group [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    set block [ord::get_db_block]
    set trimmed 0
    foreach pin $flops {
        set over [expr {[dict get $arrivals $pin] - [dict get $means [dict get $groups $pin]]}]
        if {$over <= $limit_ps} continue
        set iterm [$block findITerm $pin]
        set net [$iterm getNet]
        # The leaf net joins the last buffer to this pin alone.
        if {[llength [$net getITerms]] != 2} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        # The buffer's own input net drives it alone, so it is padding too.
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getITerms]] != 2} continue
        $iterm disconnect
        $iterm connect $upper
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr trimmed
        puts [format "clock padding: %s %.1f ps past its group's mean, one buffer off" $pin $over]
    }
    puts "clock padding: $trimmed registers trimmed"
}
