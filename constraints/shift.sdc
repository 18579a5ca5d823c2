# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# TEST INPUTS
# scan_en high: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high: the reset synchronizers are held released and the clock gates are transparent.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
if {![info exists ::ideal_inputs] || !$::ideal_inputs} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# CLK PORTS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_side -max 2000 $clk_scan_in
set_input_delay {*}$core_side -min 0 $clk_scan_in
set_output_delay {*}$core_side -max 2000 $clk_scan_out
set_output_delay {*}$core_side -min 0 $clk_scan_out

# The functional ports reach only the unselected inputs of the scan flops in
# this mode. They keep a bound so that no endpoint is left untimed.
set core_inputs [get_ports {tone_valid tone_first tone_data[*] llr_valid llr_data[*] llr_tag[*] eq_ready}]
set core_outputs [get_ports {tone_ready llr_ready eq_valid eq_last eq_data[*]}]
set_input_delay {*}$core_side -max 2000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 2000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# PCLK PORTS
set apb_side [at_mean_arrival pclk]

set_input_delay {*}$apb_side -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_side -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[15]}]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# ASYNCHRONOUS RESETS
# rst_n and presetn only reach the reset pins of their own synchronizers, which
# take them at any time.
set_max_delay -ignore_clock_latency 740 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# Chains never mix the two clocks, and the functional crossings keep the bound
# that they have in func. Hold is not checked across the asynchronous clocks.
set_max_delay -ignore_clock_latency 740 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 740 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
