set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ICE_BUILD)

# Results repeat exactly only at one thread count: 8, unless a trial sets ICE_THREADS.
set_thread_count [expr {[info exists ::env(ICE_THREADS)] ? $::env(ICE_THREADS) : 8}]

# LIBRARIES
# The standard cells come first, so that ps and fF are the session's units.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef

# CORNERS
# Placement is timed at SS alone. From the clock tree on, a stage sets
# corners to {ss ff} before it sources this file, so that hold is repaired at
# FF too. The SRAMs have one typical view, which serves both corners.
if {![info exists corners]} {
    set corners {ss}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
if {![info exists sram_libraries]} {
    set sram_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib]
}
foreach corner $corners {
    set tag [string toupper $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {R L SL} {
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach library $sram_libraries {
        read_liberty {*}$scope $library
    }
}

# CELLS
# DFFHQx4 has no scan twin, and the cells below x1 crowd the pins of M1 and M2.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# WIRES
source $platform/setRC.tcl
