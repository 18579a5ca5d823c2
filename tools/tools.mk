# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1)
# $(1) netlist, $(2) report folder, $(3) constraints, $(4) sources
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

# LAYOUT
LAYOUT_VERSION := $(shell laypnr --version 2>&1)
# $(1) stage script
layout = laypnr -exit $(1)

# SPARE MAPPING
# $(1) difference logic, $(2) mapped netlist, $(3) masters that may be used
map_spares = gatesyn tools/map_spares.tcl $(1) $(2) fix_patch $(3)
