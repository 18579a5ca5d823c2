lassign $argv netlist out_dir sdc_file
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# LIBRARIES
# The standard cells come first, so that ps and fF are the session's units.
foreach vt {L R SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops come in only at the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# REGISTERS
# Every register of the RTL stays, under its own name and polarity, so that
# equivalence and the sign-off's register checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ice {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are instantiated in the RTL and stay, also where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Leakage is priced above the default, so that SLVT takes 4% of the cells
# here rather than 16%. Placement repair adds about 11 points, and the limit
# is a quarter.
set_layout_estimate -figures {leak_price 0.2}
synthesize -stages $out_dir/stages

# OUTPUTS
write_netlist $netlist
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_power > $out_dir/power.rpt
