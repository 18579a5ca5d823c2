# I/O AND PIN ECO
# The revision ice_eco is made from a copy of the base's routed database, so
# the base stages stay as they are.
BUILD_ECO := build/ice_eco
ECO_ENV := ICE_BUILD=$(BUILD_ECO)

.PHONY: eco-final eco-gds eco-views eco-check eco-signoff eco-picture pins
eco-final: $(BUILD_ECO)/6_final.odb
eco-gds: $(BUILD_ECO)/6_final.gds

$(BUILD_ECO)/6_final.sig: $(BUILD)/6_final.odb eco/eco.tcl eco/clock_network.tcl flow/clock_report.tcl \
        flow/settings.tcl flow/metrics.tcl flow/port_budgets.tcl constraints/eco/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE
	$(call signature,$(LAYOUT_VERSION))

$(BUILD_ECO)/6_final.gds.sig: $(BUILD_ECO)/6_final.def scripts/def_to_gds.py FORCE
	$(call signature,$(shell $(PYTHON_KLAYOUT) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1))

$(BUILD_ECO)/6_final.odb $(BUILD_ECO)/6_final.def $(BUILD_ECO)/6_final.v $(BUILD_ECO)/6_final.spef &: $(BUILD_ECO)/6_final.sig
	@mkdir -p $(BUILD_ECO)/logs
	cp $(BUILD)/6_final.odb $(BUILD_ECO)/6_base.odb
	$(ECO_ENV) $(call layout,eco/eco.tcl) > $(BUILD_ECO)/logs/6_final.log 2>&1

$(BUILD_ECO)/6_final.gds: $(BUILD_ECO)/6_final.gds.sig
	$(PYTHON_KLAYOUT) scripts/def_to_gds.py --def $(BUILD_ECO)/6_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	    --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --top ice --out $@ > $(BUILD_ECO)/logs/6_gds.log 2>&1

# HAND-OFF VIEWS
# One session for each corner and one for the shift constraints.
eco-views: $(BUILD_ECO)/6_final.odb $(BUILD_ECO)/6_final.gds
	for view in ss:func ff:func ss:shift; do \
	    ICE_CORNER=$${view%:*} ICE_MODE=$${view#*:} $(ECO_ENV) $(call layout,eco/views.tcl) \
	        > $(BUILD_ECO)/logs/views_$${view%:*}_$${view#*:}.log 2>&1 || exit 1; \
	done
	cp $(BUILD_ECO)/6_final.gds $(BUILD_ECO)/views/ice.gds
	cp $(BUILD_ECO)/6_final.odb $(BUILD_ECO)/views/ice.odb

# CLOCK AND GRID FREEZE
# Every register's clock arrival against the base, one corner a session; the
# ECO's constraints against the base's (only the four ECO budgets differ); and
# every supply wire and via against the base's.
eco-check: $(BUILD_ECO)/6_final.odb
	@mkdir -p $(BUILD_ECO)/clock
	for corner in ss ff; do \
	    ICE_CORNER=$$corner ICE_ARRIVAL_DB=$(BUILD)/6_final.odb ICE_ARRIVAL_OUT=$(BUILD_ECO)/clock/base_$$corner.txt \
	        $(ECO_ENV) $(call layout,eco/arrivals.tcl) > $(BUILD_ECO)/logs/arrivals_base_$$corner.log 2>&1 || exit 1; \
	    ICE_CORNER=$$corner ICE_ARRIVAL_DB=$(BUILD_ECO)/6_final.odb ICE_ARRIVAL_OUT=$(BUILD_ECO)/clock/eco_$$corner.txt \
	        $(ECO_ENV) $(call layout,eco/arrivals.tcl) > $(BUILD_ECO)/logs/arrivals_eco_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/check_clock_freeze.py --base $(BUILD_ECO)/clock/base_ss.txt $(BUILD_ECO)/clock/base_ff.txt \
	    --eco $(BUILD_ECO)/clock/eco_ss.txt $(BUILD_ECO)/clock/eco_ff.txt
	$(PYTHON) scripts/check_sdc_pair.py --base constraints/func.sdc --eco constraints/eco/func.sdc \
	    --base constraints/shift.sdc --eco constraints/eco/shift.sdc --require constraints/eco/func.sdc \
	    --budget llr_inputs=400 --budget llr_ready=400 --budget eq_outputs=370 --budget eq_ready=370
	$(PYTHON) scripts/check_supply_freeze.py --base $(BUILD)/6_final.def --eco $(BUILD_ECO)/6_final.def

# SIGN-OFF
# The committed pin plan is the base's: the ECO's pins are held to ice_eco's
# by the sign-off's frozen pins and pin order instead.
ECO_TARGETS := utilization,aspect_ratio,slvt_share,placed_instances_goal,slvt_goal,route_overflow,bench,signoff

eco-signoff: eco-views eco-check
	signoff run signoff/ice_eco.toml -D base=$(BUILD) -D eco=$(BUILD_ECO) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out build/signoff/ice_eco
	scripts/run_scan_sim.sh $(BUILD_ECO)/6_final.v $(BUILD)/scan_chains.txt build/scan/eco
	$(PYTHON) scripts/check_targets.py --def $(BUILD_ECO)/6_final.def --signoff-report build/signoff/ice_eco/report.json \
	    --only $(ECO_TARGETS)
	tools/equiv.sh $(BUILD_ECO)/6_final.v $(BUILD)/1_synth/stages build/equiv_eco

# PICTURE
# The north-east corner, where the ECO moves the 67 equalized pins to the
# north edge and buffers them, with its signal wires.
eco-picture: $(BUILD_ECO)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_ECO)/6_final.def PICTURE_PNG=$(BUILD_ECO)/6_final_north_east.png \
	    PICTURE_AREA="330 205 385.776 259.2" PICTURE_RESOLUTION=0.04 PICTURE_SIGNALS=1 \
	    openroad -exit -no_init scripts/picture.tcl > $(BUILD_ECO)/logs/picture.log 2>&1

# PIN ORDER
pins: $(BUILD)/6_final.def $(BUILD_ECO)/6_final.def
	$(PYTHON) scripts/pin_order.py --def $(BUILD)/6_final.def --out doc/pins/ice.csv
	$(PYTHON) scripts/pin_order.py --def $(BUILD_ECO)/6_final.def --out doc/pins/ice_eco.csv
