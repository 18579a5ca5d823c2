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
# No answer within the budget (exit 2) passes only as a listed open item; a
# difference (exit 1) or a checker that can't run always fails.
status=0
tools/equiv.sh build/ice/3_place.v build/ice/1_synth/stages build/equiv || status=$?
if [ $status -ne 0 ]; then
  if [ $status -eq 2 ] && grep -q '^equivalence_placed ' signoff/pending; then
    echo "OPEN equivalence_placed: no answer within the budget, listed in signoff/pending"
  else
    echo "FAIL equivalence (exit $status)"
    exit $status
  fi
fi

step "done"
