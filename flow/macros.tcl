set sram_width 16.72
set sram_height 84.0
set pair_pitch [expr {2 * $sram_width + $channel}]
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# BANDS
# Each band holds eight facing pairs. The west macro of a pair is mirrored so
# that its pins face east, the east macro is not, and the backs of neighbouring
# pairs abut. Y and X are read once a tone, so they take the west half, and the
# H pairs, read every cycle, lie over the lanes in the east half.
set north_band {
    0 {x_bank0_buf0 x_bank0_buf1} 1 {x_bank1_buf0 x_bank1_buf1}
    2 {x_bank2_buf0 x_bank2_buf1} 3 {x_bank3_buf0 x_bank3_buf1}
    4 {h_bank0 h_bank8} 5 {h_bank1 h_bank9} 6 {h_bank2 h_bank10} 7 {h_bank3 h_bank11}
}
set south_band {
    0 {y_bank0_buf0 y_bank0_buf1} 1 {y_bank1_buf0 y_bank1_buf1}
    2 {y_bank2_buf0 y_bank2_buf1} 3 {y_bank3_buf0 y_bank3_buf1}
    4 {h_bank4 h_bank12} 5 {h_bank5 h_bank13} 6 {h_bank6 h_bank14} 7 {h_bank7 h_bank15}
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_memories[./]([a-z]_\w+)[./]u_ram$} [$inst getName] -> wrapper]} {
        dict set srams $wrapper [$inst getName]
    }
}

foreach {band y} [list $north_band [expr {$core_top - $sram_height}] $south_band $core_bottom] {
    dict for {pair wrappers} $band {
        lassign $wrappers west east
        set x [expr {$core_left + $pair * $pair_pitch}]
        place_macro -macro_name [dict get $srams $west] -location [list $x $y] -orientation MY
        place_macro -macro_name [dict get $srams $east] -location [list [expr {$x + $sram_width + $channel}] $y] -orientation R0
        set srams [dict remove $srams $west $east]
    }
}

# COEFFICIENTS
# The two coefficient macros stand one above the other in the middle of the
# spine, west of the smoother, mirrored so that their pins face it. A gap of
# two rows between them gives the router access to the pins next to their
# common edge, where abutted macros left a spacing fault.
set coef_height 21.6
set coef_gap 2.16
set coef_x [expr {$core_left + round(0.72 * $core_width / 0.054) * 0.054}]
set spine_middle [expr {round(($core_bottom + $core_height / 2) / 0.048) * 0.048}]
place_macro -macro_name [dict get $srams c_macro0] -location [list $coef_x $spine_middle] -orientation MY
place_macro -macro_name [dict get $srams c_macro1] \
    -location [list $coef_x [expr {$spine_middle - $coef_height - $coef_gap}]] -orientation MY
set srams [dict remove $srams c_macro0 c_macro1]

if {[dict size $srams]} {
    error "macros without a place: [dict keys $srams]"
}
