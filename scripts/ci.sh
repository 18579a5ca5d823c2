#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

step() {
  echo
  echo "=== $1 ($(date -u +%H:%M:%S))"
}

step "reference model"
python3 tests/test_model.py

step "sign-off: lock, design, bench, mutants"
signoff run signoff/ice.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function

step "flow through placement"
make place check

step "placed slack against the pending list"
python3 scripts/check_stage.py build/ice/3_place.metrics

step "sign-off: early checks on the placed design"
signoff run signoff/ice.toml --early build/ice/3_place.def -j 8

step "equivalence of the placed netlist to the RTL"
tools/equiv.sh build/ice/3_place.v build/ice/1_synth/stages build/equiv

step "done"
