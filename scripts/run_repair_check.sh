#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/repair_check
rm -rf "$out"
mkdir -p "$out"
failed=0

# REPAIRED RTL
# The design's run handshakes is tone_phase and then cfg_fill.
scripts/run_bench.sh --out "$out/rtl" handshakes > "$out/rtl.log" 2>&1 || true
cat "$out/rtl.log"
if ! grep -q "^PASS handshakes " "$out/rtl.log"; then
  echo "FAIL handshakes does not pass on rtl/"
  failed=1
fi

# PRE-REPAIR COPIES
# tests/repairs holds each repair as the git diff of its module. Reverse-applying it with no fuzz
# gives the module as it was before the repair, and an edit of the module near the repaired lines
# stops the check instead of testing a copy that is neither version.
check_copy() {
  local name=$1
  local module=$2
  local run=$3
  local message=$4
  local dir=$out/$name

  mkdir -p "$dir"
  cp "rtl/$module.sv" "$dir/$module.sv"
  if ! patch -R --fuzz=0 --batch --no-backup-if-mismatch "$dir/$module.sv" "tests/repairs/$name.patch" \
      > "$dir/patch.log" 2>&1; then
    cat "$dir/patch.log"
    echo "FAIL tests/repairs/$name.patch does not reverse-apply to rtl/$module.sv"
    failed=1
    return
  fi
  if cmp -s "rtl/$module.sv" "$dir/$module.sv"; then
    echo "FAIL tests/repairs/$name.patch leaves rtl/$module.sv as it is"
    failed=1
    return
  fi

  { scripts/rtl_files.sh | sed "s#^rtl/$module.sv\$#$dir/$module.sv#"; echo tb/ice_tb.sv; echo tb/clock_gate_check.sv; } \
      > "$dir/sources.f"
  if ! grep -qxF "$dir/$module.sv" "$dir/sources.f"; then
    echo "FAIL the pre-repair $module is not in the file list"
    failed=1
    return
  fi
  scripts/run_bench.sh --files "$dir/sources.f" --out "$dir" "$run" > "$dir/bench.log" 2>&1 || true
  cat "$dir/bench.log"
  if grep -q "^FAIL $run " "$dir/bench.log" && grep -q "$message" "$dir/$run.log"; then
    echo "PASS pre-repair $module caught by $run: $(grep -m 1 "$message" "$dir/$run.log")"
  else
    echo "FAIL $run did not fail on the pre-repair $module with '$message'"
    failed=1
  fi
}

check_copy tone_in ice_tone_in handshakes 'tone slot 1023 of symbol 0 not taken'
check_copy mapper ice_mapper handshakes 'MISMATCH .*eq beat'

exit $failed
