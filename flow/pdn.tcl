add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each net has an M5 strap every 5.4 um, an M8 strap every 10.8 um and an M9
# strap every 21.6 um. doc/floorplan.rst derives these pitches from the drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches above M6 follow the deck's via spacing, which pdngen's default arrays break.
# Eight rows of cuts keep the M6 and M7 pads of the stack 0.60 um tall, within
# the deck's 0.64 um width limit of those layers; a full array under the 1.6 um
# M8 strap made them 1.54 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# M5 straps over each macro tie its M4 supply pins up to the M8 mesh. The
# halo is half the rows' keep-out, so that the core's straps still reach the
# rails that run beside a macro. The straps over a band macro come at twice the
# core's density, and over a coefficient macro at four times, because each
# stack carries a short via array and the two coefficient macros draw a band
# macro's current from a quarter of its area (doc/floorplan.rst).
define_pdn_grid -name band_sram -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid band_sram -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_connect -grid band_sram -layers {M4 M5}
add_pdn_connect -grid band_sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

define_pdn_grid -name coef_sram -voltage_domains CORE -macro -cells {fakeram7_128x64} \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid coef_sram -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 0.675
add_pdn_connect -grid coef_sram -layers {M4 M5}
add_pdn_connect -grid coef_sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
