# METAL-ONLY FIX
# The decode-error change, synthesized from the patched copy of the RTL, is
# brought into each shipped database by spare cells and wires alone: ice_fix
# on the base, ice_eco_fix on the I/O ECO.
FIX := build/fix
FIX_SOURCES := $(patsubst %,$(FIX)/src/%,$(SOURCES))
FIX_LIBERTY := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: fix-synth fix-final fix-views fix-check fix-signoff fix-picture

fix-synth: $(FIX)/1_synth.v

$(FIX)/1_synth.sig: fix-src constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D) $(FIX)/logs
	@{ sha256sum $(FIX_SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk; echo '$(SYNTHESIS_VERSION)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

$(FIX)/1_synth.v: $(FIX)/1_synth.sig
	@mkdir -p $(FIX)/1_synth
	$(call synthesize,$@,$(FIX)/1_synth,constraints/func.sdc,$(FIX_SOURCES)) > $(FIX)/logs/1_synth.log 2>&1

# $(1) revision, $(2) its start's build folder, $(3) the revision's function
# constraints, $(4) views script, $(5) sign-off configuration, $(6) the check
# of its constraints against the base's, if they differ, $(7) the targets of
# scripts/check_targets.py that apply
define fix_revision
$(1)_BUILD := build/$(1)

$$($(1)_BUILD)/6_final.sig: $(2)/6_final.odb $(2)/6_final.v $(2)/6_final.def $(FIX)/1_synth.v flow/fix_patch.py \
        eco/fix.tcl eco/fix_paths.tcl tools/map_spares.tcl flow/settings.tcl flow/metrics.tcl $(3) tools/tools.mk FORCE
	$$(call signature,$$(LAYOUT_VERSION) $$(SYNTHESIS_VERSION))

$$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef &: \
        $$($(1)_BUILD)/6_final.sig
	@mkdir -p $$($(1)_BUILD)/logs
	cp $(2)/6_final.odb $$($(1)_BUILD)/6_start.odb
	$$(PYTHON) flow/fix_patch.py --old $(2)/6_final.v --new $(FIX)/1_synth.v --def $(2)/6_final.def \
	    --liberty $$(FIX_LIBERTY) --verilog $$($(1)_BUILD)/fix_patch.v --json $$($(1)_BUILD)/fix_patch.json \
	    --masters $$($(1)_BUILD)/fix_masters.txt > $$($(1)_BUILD)/logs/6_patch.log
	$$(call map_spares,$$($(1)_BUILD)/fix_patch.v,$$($(1)_BUILD)/fix_mapped.v,$$$$(cat $$($(1)_BUILD)/fix_masters.txt)) \
	    > $$($(1)_BUILD)/logs/6_map.log 2>&1
	$$(PYTHON) flow/fix_patch.py --old $(2)/6_final.v --new $(FIX)/1_synth.v --def $(2)/6_final.def \
	    --liberty $$(FIX_LIBERTY) --json $$($(1)_BUILD)/fix_patch.json --mapped $$($(1)_BUILD)/fix_mapped.v \
	    --tcl $$($(1)_BUILD)/fix_patch.tcl >> $$($(1)_BUILD)/logs/6_patch.log
	ICE_BUILD=$$($(1)_BUILD) ICE_FIX_SDC=$(3) $$(call layout,eco/fix.tcl) > $$($(1)_BUILD)/logs/6_final.log 2>&1
	for sdc in $(3) $(subst func,shift,$(3)); do \
	    ICE_BUILD=$$($(1)_BUILD) ICE_FIX_SDC=$$$$sdc $$(call layout,eco/fix_paths.tcl) \
	        > $$($(1)_BUILD)/logs/6_paths_$$$$(basename $$$$sdc .sdc).log 2>&1 || exit 1; \
	done

$$($(1)_BUILD)/6_final.gds.sig: $$($(1)_BUILD)/6_final.def scripts/def_to_gds.py FORCE
	$$(call signature,$$(shell $$(PYTHON_KLAYOUT) -c 'import klayout.db; print(klayout.db.__version__)' 2>&1))

$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.gds.sig
	$$(PYTHON_KLAYOUT) scripts/def_to_gds.py --def $$($(1)_BUILD)/6_final.def --lyt $$(PLATFORM)/KLayout/asap7.lyt \
	    --lef $$(PLATFORM)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) \
	    --gds $$(foreach vt,R L SL,$$(PLATFORM)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) \
	    --top ice --out $$@ > $$($(1)_BUILD)/logs/6_gds.log 2>&1

$(1)-final: $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.gds

$(1)-views: $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.gds
	for view in ss:func ff:func ss:shift; do \
	    ICE_CORNER=$$$${view%:*} ICE_MODE=$$$${view#*:} ICE_BUILD=$$($(1)_BUILD) $$(call layout,$(4)) \
	        > $$($(1)_BUILD)/logs/views_$$$${view%:*}_$$$${view#*:}.log 2>&1 || exit 1; \
	done
	cp $$($(1)_BUILD)/6_final.gds $$($(1)_BUILD)/views/ice.gds
	cp $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/views/ice.odb

# Clock arrivals and the supply grid against the start.
$(1)-check: $$($(1)_BUILD)/6_final.odb
	@mkdir -p $$($(1)_BUILD)/clock
	for corner in ss ff; do \
	    ICE_CORNER=$$$$corner ICE_ARRIVAL_DB=$(2)/6_final.odb ICE_ARRIVAL_OUT=$$($(1)_BUILD)/clock/start_$$$$corner.txt \
	        ICE_BUILD=$$($(1)_BUILD) $$(call layout,eco/arrivals.tcl) > $$($(1)_BUILD)/logs/arrivals_start_$$$$corner.log 2>&1 || exit 1; \
	    ICE_CORNER=$$$$corner ICE_ARRIVAL_DB=$$($(1)_BUILD)/6_final.odb ICE_ARRIVAL_OUT=$$($(1)_BUILD)/clock/fix_$$$$corner.txt \
	        ICE_BUILD=$$($(1)_BUILD) $$(call layout,eco/arrivals.tcl) > $$($(1)_BUILD)/logs/arrivals_fix_$$$$corner.log 2>&1 || exit 1; \
	done
	$$(PYTHON) scripts/check_clock_freeze.py --base $$($(1)_BUILD)/clock/start_ss.txt $$($(1)_BUILD)/clock/start_ff.txt \
	    --eco $$($(1)_BUILD)/clock/fix_ss.txt $$($(1)_BUILD)/clock/fix_ff.txt
	$$(PYTHON) scripts/check_supply_freeze.py --base $(2)/6_final.def --eco $$($(1)_BUILD)/6_final.def
	$(6)

# The checks at RTL run on the patched copy.
$(1)-signoff: $(1)-views $(1)-check $(FIX)/files.f
	signoff run signoff/$(5).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out build/signoff/$(5)
	scripts/run_scan_sim.sh $$($(1)_BUILD)/6_final.v $$(BUILD)/scan_chains.txt build/scan/$(1)
	ICE_DESIGN=$(FIX)/design.json ICE_TB=$(FIX_SRC)/tb scripts/run_xcheck.sh
	scripts/run_bench.sh --files $(FIX)/files.f --out $(FIX)/bench --cases $(FIX_SRC)/tests/cases workload decode
	ICE_DESIGN=$(FIX)/design.json ICE_TB=$(FIX_SRC)/tb scripts/run_latency.sh
	$$(PYTHON) scripts/check_targets.py --def $$($(1)_BUILD)/6_final.def --signoff-report build/signoff/$(5)/report.json \
	    --only $(7)
	ICE_DESIGN=$(FIX)/design.json tools/equiv.sh $$($(1)_BUILD)/6_final.v $(FIX)/1_synth/stages build/equiv_$(1)
endef

ECO_SDC_PAIR := $(PYTHON) scripts/check_sdc_pair.py --base constraints/func.sdc --eco constraints/eco/func.sdc \
    --base constraints/shift.sdc --eco constraints/eco/shift.sdc --require constraints/eco/func.sdc \
    --budget llr_inputs=400 --budget llr_ready=400 --budget eq_outputs=370 --budget eq_ready=370

# The committed pin plan is the base's: the ECO's pins are held to ice_eco's
# by the sign-off's frozen pins and pin order instead.
ECO_TARGETS := utilization,aspect_ratio,slvt_share,placed_instances_goal,slvt_goal,route_overflow,bench,signoff

$(eval $(call fix_revision,ice_fix,$(BUILD),constraints/func.sdc,flow/views.tcl,ice_fix,,all))
$(eval $(call fix_revision,ice_eco_fix,$(BUILD_ECO),constraints/eco/func.sdc,eco/views.tcl,ice_eco_fix,$$(ECO_SDC_PAIR),$$(ECO_TARGETS)))

# The APB spare island of ice_fix: the spares that the fix uses and their new
# nets, marked.
fix-picture: $(ice_fix_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ice_fix_BUILD)/6_final.def PICTURE_PNG=$(ice_fix_BUILD)/6_final_fix.png \
	    PICTURE_AREA="305 104 335 120" PICTURE_RESOLUTION=0.04 PICTURE_NETS="fix_*" \
	    PICTURE_CELLS="$$(awk 'NR > 1 {print $$1}' $(ice_fix_BUILD)/6_final.spares)" \
	    openroad -exit -no_init scripts/picture.tcl > $(ice_fix_BUILD)/logs/picture.log 2>&1

fix-final: ice_fix-final ice_eco_fix-final
fix-views: ice_fix-views ice_eco_fix-views
fix-check: ice_fix-check ice_eco_fix-check
fix-signoff: ice_fix-signoff ice_eco_fix-signoff
