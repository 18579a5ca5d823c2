#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/run_scan_sim.sh [--break N] NETLIST CHAIN_LIST WORKDIR" >&2
  echo "  shifts a pattern through every scan chain of NETLIST in the simulator (\$SIM_SCRIPT," >&2
  echo "  default tools/run_gatesim.sh); --break N runs a copy in which chain N skips one flop" >&2
  exit 2
}

broken=""
positional=()
while [ $# -gt 0 ]; do
  case $1 in
    --break) [ $# -ge 2 ] || usage; broken=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -eq 3 ] || usage
for input in "${positional[0]}" "${positional[1]}"; do
  if [ ! -f "$input" ]; then
    echo "FAIL scan: $input not found" >&2
    exit 1
  fi
done
netlist=$(realpath "${positional[0]}")
chains=$(realpath "${positional[1]}")
mkdir -p "${positional[2]}"
work=$(realpath "${positional[2]}")
cd "$(dirname "$0")/.."

# CELL MODELS
# The library's clock gate model is left out in favour of the project's own.
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 tb/scan/cell_library.py "$cell_dir" "$work/cells.v" --skip ICGx2_ASAP7_75t_R

# CHAIN LIST
plusargs=()
for chain in $(seq 0 15); do
  line=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain' "$chains")
  if [ -z "$line" ]; then
    echo "FAIL scan: chain $chain is not in $chains" >&2
    exit 1
  fi
  read -r _ _ clock length _ <<< "$line"
  plusargs+=("+length$chain=$length" "+clock$chain=$clock")
done

# BROKEN COPY
if [ -n "$broken" ]; then
  python3 tb/scan/break_chain.py "$netlist" "$chains" "$broken" "$work/broken.v"
  netlist=$work/broken.v
fi

# Repair may move the clock gates to other threshold voltages, which take the
# same model under their own names.
for vt in L SL; do
  sed "s/\bICGx2_ASAP7_75t_R\b/ICGx2_ASAP7_75t_$vt/" tb/models/ICGx2_ASAP7_75t_R.sv > "$work/ICGx2_ASAP7_75t_$vt.sv"
done

{
  echo "$work/cells.v"
  echo tb/models/ICGx2_ASAP7_75t_R.sv
  echo "$work/ICGx2_ASAP7_75t_L.sv"
  echo "$work/ICGx2_ASAP7_75t_SL.sv"
  echo tb/models/fakeram_256x128.sv
  echo tb/models/fakeram7_128x64.sv
  echo "$netlist"
  echo tb/scan/ice_scan_tb.sv
} > "$work/files.f"

# RUN
log=$work/scan.log
timer=()
if [ -x /usr/bin/time ]; then
  timer=(/usr/bin/time -f "%e s, %M kB peak" -o "$work/usage.txt")
fi
start=$(date +%s%N)
status=0
"${timer[@]}" "${SIM_SCRIPT:-tools/run_gatesim.sh}" "$work/files.f" ice_scan_tb "$work/sim" "${plusargs[@]}" > "$log" 2>&1 || status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))

grep -E '^chain +[0-9]+ ' "$log" || true
usage_note=""
[ -f "$work/usage.txt" ] && usage_note=", $(tail -n 1 "$work/usage.txt" | sed 's/.*s, //')"
echo "netlist $netlist, $(( tenths / 10 )).$(( tenths % 10 )) s including the build$usage_note"

if [ -n "$broken" ]; then
  failing=$(grep -E '^chain +[0-9]+ .* FAIL$' "$log" | awk '{print $2}' | tr '\n' ' ' | sed 's/ $//')
  if [ "$failing" = "$broken" ]; then
    echo "chain $broken was broken, and it alone fails"
  else
    echo "chain $broken was broken, but the failing chains are: ${failing:-none}"
  fi
fi

if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -qE 'SCAN FAIL|FAIL$' "$log"; then
  echo "PASS scan"
else
  echo "FAIL scan (see $log)"
  exit 1
fi
