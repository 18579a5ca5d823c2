# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top level.
set corners [list $::env(ICE_CORNER)]
source flow/settings.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final.spef

# TIMING MODEL
# The inputs are driven ideally here, because the model writer counts a
# port's driving cell into every arc, which the top level adds again.
set_drive 0 [all_inputs]
set corner [string toupper $::env(ICE_CORNER)]
file mkdir $build/views
write_timing_model -library_name ice_$corner $build/views/ice_$corner.lib

# ABSTRACT, CONSTRAINTS AND NETLIST
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/ice.lef
    write_sdc $build/views/ice.sdc
    write_verilog $build/views/ice.v
}
