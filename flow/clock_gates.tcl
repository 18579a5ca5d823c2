# CLOCK GATES BY REGION
# A clock gate whose registers spread far gets a deep tree of its own below
# it, so the tree builder puts the gate's clock pin early, up to 256 ps ahead
# of its registers in run 011 (u_smoother.u_upd_gate, 7,717 registers over
# 298 x 160 um). Its enable then has that much less time, and every free
# branch is padded to the depth of the deepest gated one. Here each such gate
# becomes one copy for each region of its registers: the registers are halved
# across the longer side of their box until each part spans at most max_span
# um, and each copy, with the same clock, enable and test enable, stands at
# the middle of its part. The copies are equal in function to the gate, so
# the netlist stays equal to the RTL; the equivalence job pairs registers
# under such copies only where told to (runs/015-area-power-recovery.rst).
#
# The flow splits no gate unless ICE_SPLIT_GATES names some (a trial of run
# 015, not yet part of a release).

# Splits a list of {x y iterm} entries in two halves along the longer side
# until each part spans at most limit (dbu); returns the parts.
proc region_parts {entries limit} {
    set xs [lmap entry $entries { lindex $entry 0 }]
    set ys [lmap entry $entries { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] < 2 || max($width, $height) <= $limit} {
        return [list $entries]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [region_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [region_parts [lrange $sorted $half end] $limit]]
}

# patterns: glob patterns of the gates' instance names.
proc split_clock_gates {patterns max_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($max_span * $dbu)}]
    set gates 0
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set chosen 0
        foreach pattern $patterns {
            if {[string match $pattern [$gate getName]]} { set chosen 1 }
        }
        if {!$chosen} continue
        set gclk [[$gate findITerm GCLK] getNet]
        if {$gclk eq "NULL"} continue
        set entries {}
        foreach iterm [$gclk getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {[llength $entries] == 0} continue
        set parts [region_parts $entries $limit]
        set index 0
        foreach part $parts {
            set xs [lmap entry $part { lindex $entry 0 }]
            set ys [lmap entry $part { lindex $entry 1 }]
            set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$index"]
                foreach pin {CLK ENA SE} {
                    set net [[$gate findITerm $pin] getNet]
                    if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
                }
                set net [odb::dbNet_create $block "[$gclk getName]_r$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach entry $part {
                    set iterm [lindex $entry 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
        }
        if {[llength $parts] > 1} { incr gates }
    }
    puts "clock gates: $gates gates split into $copies more copies, each part at most $max_span um across"
}
