# Clock network of the database, traced from the clock ports through buffers,
# inverters and clock gates. Returns {cells nets sinks}: dicts of instance and
# net names, and the list of clock pins (INSTANCE/PIN) of registers and SRAMs.
proc clock_network {ports} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    set sinks {}
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }

    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets $sinks]
}
