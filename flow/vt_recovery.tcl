proc vt_cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $cells]
}

proc vt_recover {keep_ps floor_ps max_rounds parasitics} {
    set db [ord::get_db]
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} up]} continue
        if {[$inst isDoNotTouch]} continue
        set master [$db findMaster $up]
        if {$master eq "NULL"} continue
        set slack [vt_cell_slack $inst]
        if {$slack eq "" || $slack <= $keep_ps} continue
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $master
    }
    puts "vt_recovery: [llength $swapped] SLVT cells above $keep_ps ps of slack taken to LVT"
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics {*}$parasitics
        set kept {}
        set back 0
        foreach entry $swapped {
            lassign $entry inst old
            set slack [vt_cell_slack $inst]
            if {$slack ne "" && $slack < $floor_ps} {
                $inst swapMaster $old
                incr back
            } else {
                lappend kept $entry
            }
        }
        set swapped $kept
        puts "vt_recovery: round $round, $back cells back to SLVT under $floor_ps ps, [llength $swapped] stay LVT"
        if {$back == 0} break
    }
    if {$back != 0} {
        estimate_parasitics {*}$parasitics
        puts "vt_recovery: stopped after $max_rounds rounds with cells still going back"
    }
    lassign [vt_slvt_share] slvt cells
    puts [format "vt_recovery: %d SLVT of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
