# One corner a session, so that the early arrivals at FF are those of the fast
# view alone.
set corners [list $::env(ICE_CORNER)]
source flow/settings.tcl
source eco/clock_network.tcl

read_db $::env(ICE_ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc constraints/eco/func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# CLOCK PINS AND CELLS
# A clock pin gives its late and early arrival in ps and the cell that drives
# its clock net. A clock cell gives its master and place in database units.
lassign [clock_network {clk pclk}] cells nets sinks
set block [ord::get_db_block]
set out [open $::env(ICE_ARRIVAL_OUT) w]
puts $out "corner $::env(ICE_CORNER)"
foreach pin [lsort $sinks] {
    set object [sta::find_pin $pin]
    set late [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    set driver none
    foreach iterm [[[$block findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    puts $out [format "pin %s %.3f %.3f %s" $pin $late $early $driver]
}
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    puts $out "cell $name [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $out
puts "arrivals: [llength $sinks] clock pins and [dict size $cells] clock cells written to $::env(ICE_ARRIVAL_OUT)"
