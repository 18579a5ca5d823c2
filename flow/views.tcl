# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top level.
set corners [list $::env(ICE_CORNER)]
source flow/settings.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
# Ideal inputs, the clock ports' too: the timing model counts a port's driving
# cell into every arc, which the top level adds again.
set ::ideal_inputs 1
set mode $::env(ICE_MODE)
read_sdc constraints/$mode.sdc

# TIMING MODEL
set corner [string toupper $::env(ICE_CORNER)]
file mkdir $build/views
if {$mode eq "func"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -library_name ice_$corner $build/views/ice_$corner.lib
    write_spef $build/views/ice_$corner.spef
}

# ABSTRACT, CONSTRAINTS AND NETLIST
if {$corner eq "SS"} {
    write_sdc $build/views/ice_$mode.sdc
}
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ice.lef
    write_verilog $build/views/ice.v
}
