lassign $argv source netlist top
set masters [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# The difference logic may use only the masters of free spare cells, which
# are all RVT.
read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
set_dont_use *
unset_dont_use $masters

read_rtl -top $top $source
synthesize
write_netlist $netlist
report_cell_usage -flat
