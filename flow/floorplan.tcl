source flow/settings.tcl

read_verilog $::env(ICE_NETLIST)
link_design ice
read_sdc constraints/func.sdc

# OUTLINE
source $build/2_floorplan_size.tcl
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
# M1 holds the rails and the cells' pins, so signals route from M2 up to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
source flow/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
# Rows stop 1.08 um short of every macro. The keep-out leaves the SRAM pins
# room for access and for the hold buffers on their inputs.
set keep_out 1.08
tapcell -distance 25 -halo_width_x $keep_out -halo_width_y $keep_out \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
source $build/2_pins.tcl

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops

# POWER GRID
source flow/pdn.tcl

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
