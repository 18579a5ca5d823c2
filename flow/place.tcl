source flow/settings.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc
# scan_en and test_mode are held low in func, but their nets need buffer
# trees within the slew limit all the same, so the layout stages leave them
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/port_budgets.tcl
set_eco_port_budgets
set_routing_layers -signal M2-M7 -clock M4-M7

# ROOM FOR THE ECO
# The north-east corner of the spine and the two north channels nearest it are
# kept half empty, for the buffers of the equalized bus when it moves north.
# The blockages are removed after global placement, because the detailed
# placer takes them as hard and rejects the taps under them.
source $build/2_floorplan_size.tcl
set sram_width 16.72
set sram_height 84.0
set pair_pitch [expr {2 * $sram_width + $channel}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set spine_top [expr {$core_top - $sram_height}]
set spine_middle [expr {$margin + $core_height / 2}]
set eco_room [list [create_blockage -max_density 50 \
    -region [list [expr {$core_right - 2 * $pair_pitch}] $spine_middle $core_right $spine_top]]]
foreach pair {6 7} {
    set left [expr {$margin + $pair * $pair_pitch + $sram_width}]
    lappend eco_room [create_blockage -max_density 50 -region [list $left $spine_top [expr {$left + $channel}] $core_top]]
}

# OUTPUT REGISTERS
# The output registers are held beside the equalized pins, in the north half of
# the spine's east end, so that the longer routes to the north edge in the ECO
# fit the output budget without moving a flop. The FIFO's read pointer, its
# one-hot select and both clock gates that eq_ready enables go with them,
# because those gates stand well ahead of the registers in the clock tree and
# leave eq_ready little more than its own wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block output_registers]
odb::dbBox_create $region [expr {round(($core_right - 12) * $dbu)}] [expr {round($spine_middle * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($spine_top * $dbu)}]
set group [odb::dbGroup_create $region output_registers]
foreach inst [$block getInsts] {
    if {[regexp {^u_out[./](eq_(data|valid|last)|read_ptr|read_select|out_pop|u_data_icg|u_select_icg)\M} [$inst getName]]} {
        $group addInst $inst
    }
}
puts "output registers held at the east edge: [llength [$group getInsts]]"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65
foreach blockage $eco_room {
    odb::dbBlockage_destroy $blockage
}

# SPARE CELLS
source flow/spares.tcl

# CLOCK GATES BY REGION
# A trial setting (runs/015-area-power-recovery.rst): the gates that
# ICE_SPLIT_GATES names get a copy for each part of their registers, of
# at most 50 um across.
if {[info exists ::env(ICE_SPLIT_GATES)] && $::env(ICE_SPLIT_GATES) ne ""} {
    source flow/clock_gates.tcl
    split_clock_gates $::env(ICE_SPLIT_GATES) 50
}

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains 15

# DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
# SLVT cells are held to a quarter of the design, so the repair keeps every
# cell at its threshold voltage.
repair_timing -setup -setup_margin 10 -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/3_place.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/3_place.hold.rpt
report_tns
report_wns
report_worst_slack -min
report_design_area
set stage 3_place
source flow/metrics.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
