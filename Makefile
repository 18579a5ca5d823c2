BUILD := build/ice
PYTHON := python3
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

ifneq ($(wildcard design.json),)
SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SOURCES := rtl/ice_pkg.sv $(filter-out rtl/ice_pkg.sv,$(wildcard rtl/*.sv))
endif

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_128x64.lef
LAYOUT_ENV := ICE_BUILD=$(BUILD) ICE_NETLIST=$(BUILD)/1_synth.v

.PHONY: all synth floorplan place early check picture clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# SIGNATURES
# A stage runs again only when the content of its inputs or its tool changes.
# Each .sig file holds their hashes and is rewritten only when they differ.
define signature
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(BUILD)/1_synth.sig: $(SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call signature,$(SYNTHESIS_VERSION) $(SOURCES))

$(BUILD)/2_floorplan.sig: $(BUILD)/1_synth.v flow/floorplan.py flow/pins.py flow/floorplan.tcl \
        flow/macros.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

$(BUILD)/3_place.sig: $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/settings.tcl \
        flow/metrics.tcl constraints/func.sdc tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sig
	@mkdir -p $(BUILD)/1_synth
	$(call synthesize,$@,$(BUILD)/1_synth,constraints/func.sdc,$(SOURCES)) > $(BUILD)/logs/1_synth.log 2>&1

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sig
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/1_synth.v --lef $(CELL_LEFS) \
	    --json $(BUILD)/2_floorplan.json --tcl $(BUILD)/2_floorplan_size.tcl > $(BUILD)/logs/2_floorplan.log
	$(PYTHON) flow/pins.py --netlist $(BUILD)/1_synth.v --floorplan $(BUILD)/2_floorplan.json \
	    --tcl $(BUILD)/2_pins.tcl >> $(BUILD)/logs/2_floorplan.log
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) >> $(BUILD)/logs/2_floorplan.log 2>&1

$(BUILD)/3_place.odb: $(BUILD)/3_place.sig
	$(LAYOUT_ENV) $(call layout,flow/place.tcl) > $(BUILD)/logs/3_place.log 2>&1

# CHECKS AND PICTURES
check: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan $(BUILD)/2_floorplan.json \
	    --settings flow/floorplan.tcl flow/place.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/ice.toml --early $(BUILD)/3_place.def

picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(BUILD)/3_place.png \
	    openroad -exit -no_init scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1

clean:
	rm -rf $(BUILD)
