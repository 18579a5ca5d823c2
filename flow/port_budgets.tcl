# ECO PORT BUDGETS
# Sign-off times the base at 296 ps on the LLR and equalized interfaces. The
# layout stages optimize those interfaces at the ECO revision's budgets, 400 ps
# for LLR and 370 ps for the equalized bus and its ready, so that the base
# keeps the 104 ps and 74 ps that the ECO takes away.
proc set_eco_port_budgets {} {
    set core_side [at_mean_arrival clk]
    set_input_delay {*}$core_side -max 400 [get_ports {llr_valid llr_data[*] llr_tag[*]}]
    set_output_delay {*}$core_side -max 400 [get_ports llr_ready]
    set_output_delay {*}$core_side -max 370 [get_ports {eq_valid eq_last eq_data[*]}]
    set_input_delay {*}$core_side -max 370 [get_ports eq_ready]
}

# Worst setup slack in ns of each interface group, under the constraints loaded.
proc port_margins {} {
    set groups [dict create \
        llr_in [list -from [get_ports {llr_valid llr_data[*] llr_tag[*]}]] \
        llr_ready [list -to [get_ports llr_ready]] \
        eq_out [list -to [get_ports {eq_valid eq_last eq_data[*]}]] \
        eq_ready [list -from [get_ports eq_ready]]]
    set margins {}
    dict for {group through} $groups {
        set path [lindex [find_timing_paths {*}$through -path_delay max -group_path_count 1] 0]
        dict set margins $group [format %.4f [expr {[get_property $path slack] * 1e-3}]]
    }
    return $margins
}
