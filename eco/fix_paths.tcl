set corners {ss ff}
source flow/settings.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ICE_FIX_SDC)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PATHS THROUGH THE FIX
set mode [file rootname [file tail $::env(ICE_FIX_SDC)]]
set fix_nets [get_nets fix_*]
foreach corner {ss ff} {
    report_checks -path_delay max -through $fix_nets -corner $corner -fields {fanout cap slew} -digits 1 \
        > $build/6_final.fix_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -through $fix_nets -corner $corner -digits 1 \
        > $build/6_final.fix_${mode}_${corner}_hold.rpt
}
