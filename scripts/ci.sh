#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

step() {
  echo
  echo "=== $1 ($(date -u +%H:%M:%S))"
}

step "reference model and check scripts"
python3 tests/test_model.py
python3 tests/unit/test_check_targets.py
python3 tests/unit/test_check_stage.py
python3 tests/unit/test_check_clock_freeze.py
python3 tests/unit/test_pin_order.py
python3 tests/unit/test_check_sdc_pair.py
python3 tests/unit/test_check_supply_freeze.py
python3 tests/unit/test_check_signatures.py

step "stage signatures list every file that a stage reads"
python3 scripts/check_signatures.py

step "elaboration at each LANES: 2 to 4 build, 5 and 6 stop"
scripts/check_lanes.sh

step "sign-off: lock, design, bench, mutants, coverage"
signoff run signoff/ice.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function

step "four-state check of the control outputs"
scripts/run_xcheck.sh

step "configuration load check at RTL, and on two bad copies of the sequencer"
scripts/run_cfg_load_check.sh

step "tone port and mapper runs on the RTL, and on the modules before their repair"
scripts/run_repair_check.sh

step "flow through detailed routing, the timing ECO and fill"
make final gds check

step "layout counts and slack against the pending list"
python3 scripts/check_stage.py build/ice/6_final.metrics --checks build/ice/6_final.checks \
    --log build/ice/logs/6_final.log

step "sign-off: early checks on the placed design"
signoff run signoff/ice.toml --early build/ice/3_place.def -j 8 --out build/signoff/ci-early

step "scan shift through every chain of the final netlist"
scripts/run_scan_sim.sh build/ice/6_final.v build/ice/scan_chains.txt build/scan/final

step "targets that the sign-off does not measure"
scripts/run_bench.sh workload
scripts/run_latency.sh
python3 scripts/check_targets.py --def build/ice/6_final.def --only layout,bench

step "equivalence of the final netlist to the RTL"
tools/equiv.sh build/ice/6_final.v build/ice/1_synth/stages build/equiv

step "ECO revision through its reroute, its clock freeze, constraint pair and power grid"
make eco-final eco-check
python3 scripts/check_stage.py build/ice_eco/6_final.metrics --checks build/ice_eco/6_final.checks --stage eco_final \
    --margins port --figures cells_added,cells_resized,cells_moved,cells_removed,nets_rerouted

step "done"
