#!/usr/bin/env bash
# Configuration load check (tests/cfg_load_check.sv) in Verilator at RTL.
#
# 1. The design's bench with the check bound into the sequencer: every run
#    must pass and the check must report nothing.
# 2. Two scratch copies of the sequencer whose configuration copy, or its
#    noise variance alone (the sign-off's mutant 99), loads when no word is
#    taken: the check must stop a run of each.
# Exit 0 only when both hold.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/cfg_load_check
runs=(workload stalls mods straddle pilots core_reset apb_reset cfg_hold apb limits decode handshakes)
period_ns=0.7407
rm -rf "$out"
mkdir -p "$out/good"

build() {
  local dir=$1
  if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module ice_tb -Mdir "$dir/obj" -o Vice_tb -f "$dir/files.f" > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -20 >&2
    echo "BUILD FAIL (see $dir/build.log)" >&2
    exit 1
  fi
}

# GOOD DESIGN
{ scripts/rtl_files.sh; echo tb/ice_tb.sv; echo tests/cfg_load_check.sv; } > "$out/good/files.f"
build "$out/good"
failed=0
for run in "${runs[@]}"; do
  log=$out/good/$run.log
  status=0
  "$out/good/obj/Vice_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'CFG LOAD|%Error|Assertion failed' "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run: $(grep -m 1 -E 'CFG LOAD|%Error|BENCH FAIL' "$log" || echo "last line: $last, exit $status")"
    failed=1
  fi
done

# BAD DESIGNS
# whole: the copy's load condition inverted
# noise: only the noise variance loads when no word is taken, as in the
#        sign-off's mutant 99
pattern='^    end else if (cfg_take) begin$'
if [ "$(grep -c "$pattern" rtl/ice_seq.sv)" != 1 ]; then
  echo "FAIL the configuration copy's load condition is not found once in rtl/ice_seq.sv" >&2
  exit 1
fi
mkdir -p "$out/whole" "$out/noise"
sed "s/$pattern/    end else if (!cfg_take) begin/" rtl/ice_seq.sv > "$out/whole/ice_seq.sv"
python3 - "$out/noise/ice_seq.sv" <<'PY'
import sys
text = open("rtl/ice_seq.sv").read()
reset_line = "      cfg_noise_var <= '0;\n"
load_line = "      cfg_noise_var <= p_cfg_word[15:0];\n    end\n  end\n"
if text.count(reset_line) != 1 or text.count(load_line) != 1:
    sys.exit("FAIL the noise variance's reset or load is not found once in rtl/ice_seq.sv")
text = text.replace(reset_line, "").replace(load_line, (
    "    end\n  end\n"
    "  always_ff @(posedge clk) begin\n"
    "    if (!rst_core_n) cfg_noise_var <= '0;\n"
    "    else if (!cfg_take) cfg_noise_var <= p_cfg_word[15:0];\n"
    "  end\n"))
open(sys.argv[1], "w").write(text)
PY
for bad in whole:apb noise:workload; do
  name=${bad%:*}
  run=${bad#*:}
  dir=$out/$name
  scripts/rtl_files.sh | sed "s#^rtl/ice_seq.sv\$#$dir/ice_seq.sv#" > "$dir/files.f"
  grep -qxF "$dir/ice_seq.sv" "$dir/files.f" || { echo "FAIL the scratch sequencer is not in the file list" >&2; exit 1; }
  { echo tb/ice_tb.sv; echo tests/cfg_load_check.sv; } >> "$dir/files.f"
  build "$dir"
  log=$dir/$run.log
  "$dir/obj/Vice_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  if grep -q 'CFG LOAD copy changed' "$log"; then
    echo "PASS bad copy '$name' caught in $run: $(grep -m 1 -o 'CFG LOAD copy changed.*' "$log")"
  else
    echo "FAIL bad copy '$name' not caught in $run"
    failed=1
  fi
done

exit $failed
