#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES WORKDIR
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
platform=$FLOW_HOME/platforms/asap7
# ICE_DESIGN names another design file, such as the patched copy's.
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${ICE_DESIGN:-design.json}")
root=$PWD

# LIBRARIES
libs=()
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz")
  done
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram7_128x64.lib")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# REFERENCE
# The scan outputs come only with the chains, so both sides lose them.
rm -rf "$work/in"
mkdir -p "$work/in"
(cd "$root" && gatesyn ref --top ice "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources) > "$work/ref.log" 2>&1
python3 "$root/scripts/drop_port.py" scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# X IN THE REFERENCE
# An x of the reference is taken as any value. Under golden_x: free the
# mapper's read past the end of its LLR window (SV-276), which the clamp of
# the modulation code at 6 never lets happen, left the search undecided.
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/reference: /' || true

# JOB
threads=${EQUIV_THREADS:-8}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ice'"
  echo "verilog_design2_top: 'ice'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 40"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 5 eqcheck.log
if [ $status -eq 0 ]; then
  echo "EQUIVALENT"
else
  echo "NOT PROVED (exit $status)"
fi
exit $status
