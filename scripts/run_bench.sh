#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/run_bench.sh [--sim] [--files LIST] [--out DIR] [--cases DIR] [TEST ...]" >&2
  echo "  runs the testbench in Verilator, or with --sim in the project's simulator (\$SIM_SCRIPT, default tools/run_sim.sh)" >&2
  echo "  --files LIST   sources to build instead of the design's RTL and tb/" >&2
  echo "  --out DIR      build folder (default build/tb)" >&2
  echo "  --cases DIR    test cases (default tests/cases)" >&2
  exit 2
}

use_sim=0
files=
out=build/tb
cases=
tests=()
while [ $# -gt 0 ]; do
  case $1 in
    --sim) use_sim=1 ;;
    --files) [ $# -ge 2 ] || usage; files=$2; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) tests+=("$1") ;;
  esac
  shift
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload stalls mods straddle pilots core_reset apb_reset cfg_hold apb limits decode handshakes)
fi

period_ns=0.7407
mkdir -p "$out"
if [ -n "$files" ]; then
  cp "$files" "$out/files.f"
else
  { scripts/rtl_files.sh; echo tb/ice_tb.sv; echo tb/clock_gate_check.sv; } > "$out/files.f"
fi
plusargs=("+period_ns=$period_ns")
if [ -n "$cases" ]; then
  plusargs=("+cases=$cases" "${plusargs[@]}")
fi

# BUILD
if [ $use_sim -eq 0 ]; then
  start=$(date +%s%N)
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module ice_tb -Mdir "$out/obj" -o Vice_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20 >&2
    echo "BUILD FAIL (see $out/build.log)" >&2
    exit 1
  fi
  echo "built in $(( ($(date +%s%N) - start) / 1000000000 )) s"
fi
sim_script=${SIM_SCRIPT:-tools/run_sim.sh}

# RUNS
failed=0
for test in "${tests[@]}"; do
  if [ $use_sim -eq 1 ]; then
    log=$out/sim_$test.log
  else
    log=$out/$test.log
  fi
  start=$(date +%s%N)
  status=0
  if [ $use_sim -eq 1 ]; then
    "$sim_script" "$out/files.f" ice_tb "$out/sim" "+test=$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  else
    "$out/obj/Vice_tb" "+test=$test" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  fi
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$(( tenths / 10 )).$(( tenths % 10 ))

  # the simulators' own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|^Error|FATAL' "$log"; then
    echo "PASS $test ${seconds} s $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    reason=$(grep -m 1 -E 'ERROR|MISMATCH|%Error|Assertion|FATAL' "$log" || echo "last line: $last, exit $status")
    echo "FAIL $test ${seconds} s: $reason"
    failed=1
  fi
done
exit $failed
