#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 0 ] && [ "$1" = "-h" -o "$1" = "--help" ]; then
  echo "usage: scripts/run_latency.sh [TEST ...]" >&2
  echo "  runs the testbench with tb/latency_probe.sv bound into the design (default: workload mods)" >&2
  exit 2
fi

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload mods)
fi

period_ns=0.7407
out=build/latency
mkdir -p "$out"
{ scripts/rtl_files.sh; echo "${ICE_TB:-tb}/ice_tb.sv"; echo "${ICE_TB:-tb}/latency_probe.sv"; } > "$out/files.f"

# RUNS
# Two threads are enough for one bench and leave room for the flow beside it.
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  status=0
  SIM_THREADS=${SIM_THREADS:-2} tools/run_sim.sh "$out/files.f" ice_tb "$out/sim" "+test=$test" \
      "+period_ns=$period_ns" > "$log" 2>&1 || status=$?

  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|^Error|FATAL' "$log"; then
    echo "PASS $test $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $test: $(grep -m 1 -E 'ERROR|MISMATCH|%Error|Assertion|FATAL|rror' "$log" || echo "exit $status")"
    failed=1
  fi
done
exit $failed
