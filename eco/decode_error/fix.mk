# DECODE ERROR FIX
# Release 1.2 changes the RTL and bench through the patches here, applied to a
# copy, so that rtl/ and tb/ stay at the freeze and make still rebuilds ice and
# ice_eco from them.
FIX := build/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := eco/decode_error/rtl.patch eco/decode_error/tb.patch
FIX_INPUTS := $(shell find rtl tb model tests/cases -type f ! -name '*.pyc' | sort)
FIX_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))') decode

.PHONY: fix-src fix-bench fix-bench-check
fix-src: $(FIX)/design.json

$(FIX)/src.sig: $(FIX_INPUTS) $(FIX_PATCHES) scripts/fix_design.py design.json FORCE
	$(call signature,)

# A patch that needs fuzz stops the build, because tb/ may have moved under it.
$(FIX)/design.json: $(FIX)/src.sig
	rm -rf $(FIX_SRC) $@
	mkdir -p $(FIX_SRC)/tests
	cp -r rtl tb model $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) $(FIX_SRC)/model/gen_cases.py decode
	$(PYTHON) scripts/fix_design.py --design design.json --src $(FIX_SRC) --run decode --out $@

$(FIX)/files.f: $(FIX)/design.json
	{ $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $<; \
	    ls $(FIX_SRC)/tb/models/*.sv; echo $(FIX_SRC)/tb/ice_tb.sv; echo $(FIX_SRC)/tb/clock_gate_check.sv; } > $@

# BENCH
fix-bench: $(FIX)/files.f
	scripts/run_bench.sh --files $(FIX)/files.f --out $(FIX)/bench --cases $(FIX_SRC)/tests/cases $(FIX_RUNS)

# The decode run must fail on the frozen RTL, which ends every unmapped access
# without apb_pslverr.
fix-bench-check: $(FIX)/design.json
	{ scripts/rtl_files.sh; echo $(FIX_SRC)/tb/ice_tb.sv; echo $(FIX_SRC)/tb/clock_gate_check.sv; } > $(FIX)/files_frozen.f
	scripts/run_bench.sh --files $(FIX)/files_frozen.f --out $(FIX)/bench_frozen --cases $(FIX_SRC)/tests/cases decode \
	    > $(FIX)/bench_frozen.log 2>&1 || true
	cat $(FIX)/bench_frozen.log
	grep -q '^FAIL decode .*without apb_pslverr' $(FIX)/bench_frozen.log || \
	    { echo "the decode run did not fail on the frozen RTL" >&2; exit 1; }
