#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/xcheck
mkdir -p "$out"
{ scripts/rtl_files.sh; echo "${ICE_TB:-tb}/x_check.sv"; } > "$out/files.f"

status=0
"${SIM_SCRIPT:-tools/run_sim.sh}" "$out/files.f" ice_xcheck_tb "$out" "$@" > "$out/xcheck.log" 2>&1 || status=$?
grep -E '^(ERROR [0-9]|XCHECK|leaving)' "$out/xcheck.log" | head -n 20 || true
echo "assertion messages from the design: $(grep -c '^ERROR: ' "$out/xcheck.log" || true)"

last=$(grep -v '^- ' "$out/xcheck.log" | grep -v '^\s*$' | tail -n 1 || true)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "PASS xcheck"
else
  echo "FAIL xcheck (see $out/xcheck.log)"
  exit 1
fi
