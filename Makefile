BUILD := build/ice
PYTHON := python3
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

ifneq ($(wildcard design.json),)
SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SOURCES := rtl/ice_pkg.sv $(filter-out rtl/ice_pkg.sv,$(wildcard rtl/*.sv))
endif

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
# Clock gates to split by region, a trial setting of run 015 (flow/clock_gates.tcl); none by default.
ICE_SPLIT_GATES ?=
LAYOUT_ENV := ICE_BUILD=$(BUILD) ICE_NETLIST=$(BUILD)/1_synth.v ICE_SPLIT_GATES='$(ICE_SPLIT_GATES)'
# The core was sized at 66% utilization from the netlist of the RTL freeze
# (run 007) and is kept since, so that later RTL changes leave the outline.
CORE_UM := 381.456 254.88
# SRAM clock pins lead the register mean by this much at SS (doc/floorplan.rst).
SRAM_OFFSET_PS := 70

.PHONY: all synth floorplan place cts route eco final gds views early check picture spares-picture signoff signoff-ice views-ice clean FORCE
all: final

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# The constraints source the sign-off's arrival procedures, so their content
# is an input of every stage that reads the constraints.
CONSTRAINT_HELPERS := /opt/signoff/sdc.tcl

# SIGNATURES
# A stage runs again only when the content of its inputs or its tool changes.
# Each .sig file holds their hashes and is rewritten only when they differ.
define signature
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/1_synth.sig: $(SOURCES) constraints/func.sdc $(CONSTRAINT_HELPERS) tools/synth.tcl tools/tools.mk FORCE
	$(call signature,$(SYNTHESIS_VERSION) $(SOURCES))

$(BUILD)/2_floorplan.sig: $(BUILD)/1_synth.v flow/floorplan.py flow/pins.py flow/floorplan.tcl \
        flow/macros.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION) $(CORE_UM))

$(BUILD)/3_place.sig: $(BUILD)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/scan.tcl flow/clock_gates.tcl flow/settings.tcl \
        flow/metrics.tcl flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION) $(ICE_SPLIT_GATES))

$(BUILD)/4_cts.sig: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_padding.tcl flow/clock_report.tcl flow/settings.tcl \
        flow/metrics.tcl scripts/sram_tree_views.py flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION) $(SRAM_OFFSET_PS))

$(BUILD)/5_route.sig: $(BUILD)/4_cts.odb flow/route.tcl flow/vt_recovery.tcl flow/clock_report.tcl flow/settings.tcl \
        flow/metrics.tcl flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

$(BUILD)/5_eco.sig: $(BUILD)/5_route.odb flow/eco.tcl flow/clock_report.tcl flow/settings.tcl \
        flow/metrics.tcl flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

$(BUILD)/6_final.sig: $(BUILD)/5_eco.odb flow/final.tcl flow/clock_report.tcl flow/settings.tcl \
        flow/metrics.tcl flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

$(BUILD)/6_final.gds.sig: $(BUILD)/6_final.def scripts/def_to_gds.py FORCE
	$(call signature,$(shell $(PYTHON_KLAYOUT) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1))

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig
	@mkdir -p $(BUILD)/1_synth
	$(call synthesize,$@,$(BUILD)/1_synth,constraints/func.sdc,$(SOURCES)) > $(BUILD)/logs/1_synth.log 2>&1

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/1_synth.v --lef $(CELL_LEFS) --core $(CORE_UM) \
	    --json $(BUILD)/2_floorplan.json --tcl $(BUILD)/2_floorplan_size.tcl > $(BUILD)/logs/2_floorplan.log
	$(PYTHON) flow/pins.py --netlist $(BUILD)/1_synth.v --floorplan $(BUILD)/2_floorplan.json \
	    --tcl $(BUILD)/2_pins.tcl >> $(BUILD)/logs/2_floorplan.log
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) >> $(BUILD)/logs/2_floorplan.log 2>&1

$(BUILD)/3_place.odb: $(BUILD)/3_place.sig
	$(LAYOUT_ENV) $(call layout,flow/place.tcl) > $(BUILD)/logs/3_place.log 2>&1

# The tree builder reads SRAM views with the early offset as a clock-tree path.
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sig
	$(PYTHON) scripts/sram_tree_views.py --offset-ps $(SRAM_OFFSET_PS) --out $(BUILD)/sram_tree_views \
	    $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib > $(BUILD)/logs/4_cts.log
	$(LAYOUT_ENV) $(call layout,flow/cts.tcl) >> $(BUILD)/logs/4_cts.log 2>&1

$(BUILD)/5_route.odb: $(BUILD)/5_route.sig
	$(LAYOUT_ENV) $(call layout,flow/route.tcl) > $(BUILD)/logs/5_route.log 2>&1

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.sig
	$(LAYOUT_ENV) $(call layout,flow/eco.tcl) > $(BUILD)/logs/5_eco.log 2>&1

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/6_final.sig
	$(LAYOUT_ENV) $(call layout,flow/final.tcl) > $(BUILD)/logs/6_final.log 2>&1

# The SRAMs have LEF views alone, so they stream as empty cells.
$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.sig
	$(PYTHON_KLAYOUT) scripts/def_to_gds.py --def $(BUILD)/6_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	    --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --top ice --out $@ > $(BUILD)/logs/6_gds.log 2>&1

# HAND-OFF VIEWS
# Liberty and SPEF at each corner, abstract LEF, the constraints of each mode,
# netlist, GDS and the routed database. One session for each corner and one for
# the shift mode. 'make views' writes them for both revisions.
views: views-ice eco-views

views-ice: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	for view in ss:func ff:func ss:shift; do \
	    ICE_CORNER=$${view%:*} ICE_MODE=$${view#*:} $(LAYOUT_ENV) $(call layout,flow/views.tcl) \
	        > $(BUILD)/logs/views_$${view%:*}_$${view#*:}.log 2>&1 || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(BUILD)/views/ice.gds
	cp $(BUILD)/6_final.odb $(BUILD)/views/ice.odb

# SIGN-OFF
# Both revisions from the sources to GDS, the sign-off command on each and the
# project's own checks, base first. One whole run at 8 jobs took more than the
# 47 GB of the machine (its timing sessions load the whole layout, about 3.7 GB
# each), so the two revisions run one after the other at SIGNOFF_JOBS = 6; do
# not give make -j. SIGNOFF_FLAGS = --release runs the release bars.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff: signoff-ice eco-signoff

signoff-ice: views-ice
	signoff run signoff/ice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ice
	scripts/run_scan_sim.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt build/scan/final
	scripts/run_xcheck.sh
	scripts/run_bench.sh workload decode
	scripts/run_latency.sh
	$(PYTHON) scripts/check_targets.py --def $(BUILD)/6_final.def --signoff-report build/signoff/ice/report.json
	tools/equiv.sh $(BUILD)/6_final.v $(BUILD)/1_synth/stages build/equiv

# CHECKS AND PICTURES
check: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan $(BUILD)/2_floorplan.json \
	    --settings flow/floorplan.tcl flow/place.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/ice.toml --early $(BUILD)/3_place.def

picture: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/6_final.png \
	    openroad -exit -no_init scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# The base with its spare cells marked.
spares-picture: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/6_final_spares.png PICTURE_SPARES=1 \
	    openroad -exit -no_init scripts/picture.tcl > $(BUILD)/logs/picture_spares.log 2>&1

clean:
	rm -rf $(BUILD)

include eco/eco.mk
