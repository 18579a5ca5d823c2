# Clock padding trim after the tree.
#
# The tree builder balances free registers against the gated ones by padding
# their clock with chains of buffers that each drive one pin, and now and then
# overshoots: with the SRAM clock gates it took u_equalizer.second_2_copy[1],
# the select of 48 multiplier inputs, to 26 ps past its group's mean, and
# that register launched the worst setup paths of the block (run 018).
#
# A register whose late arrival lies more than limit_ps past the mean of its
# group (clock, unit, gated or free branch, as flow/clock_report.tcl groups
# them) and whose clock net is the end of such a chain loses the chain's last
# buffer: its clock pin takes the net one stage up. Registers on shared leaf
# nets are left as they are. Each trimmed register is reported; hold repair
# after the tree mends what the earlier clock costs at its loads.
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
