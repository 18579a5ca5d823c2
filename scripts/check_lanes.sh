#!/usr/bin/env bash
set -euo pipefail

rtl=
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(realpath -m -- "${2:?--rtl needs a folder}"); shift 2 ;;
    *) echo "usage: $0 [--rtl DIR]" >&2; exit 2 ;;
  esac
done
cd "$(dirname "$0")/.."
rtl=${rtl:-rtl}
if [ ! -d "$rtl" ]; then
  echo "FAIL no RTL folder $rtl" >&2
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "FAIL verilator is not installed" >&2
  exit 1
fi

out=build/lanes_check
rm -rf "$out"
mkdir -p "$out"
scripts/rtl_files.sh > "$out/files.txt"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "${ICE_DESIGN:-design.json}")
parameter='^  parameter int LANES = [0-9]\+;'

failed=0
for lanes in 2 3 4 5 6; do
  dir=$out/$lanes
  mkdir -p "$dir"

  # SCRATCH COPY
  # The design's files come from the RTL folder given, the cell and SRAM
  # models from tb/models.
  : > "$dir/files.f"
  while read -r file; do
    case $file in
      rtl/*) source_file=$rtl/${file#rtl/} ;;
      *) source_file=$file ;;
    esac
    if [ ! -f "$source_file" ]; then
      echo "FAIL LANES $lanes: $source_file is missing"
      exit 1
    fi
    if [ -e "$dir/$(basename "$file")" ]; then
      echo "FAIL LANES $lanes: two files are named $(basename "$file")"
      exit 1
    fi
    cp "$source_file" "$dir/"
    basename "$file" >> "$dir/files.f"
  done < "$out/files.txt"

  # PACKAGE PARAMETER
  package=$dir/ice_pkg.sv
  if [ "$(grep -c "$parameter" "$package" || true)" != 1 ]; then
    echo "FAIL LANES $lanes: the LANES line of ice_pkg.sv is not found exactly once"
    exit 1
  fi
  sed -i "s/^\\(  parameter int LANES = \\)[0-9]\\+;/\\1$lanes;/" "$package"
  if [ "$(grep -c "^  parameter int LANES = $lanes;" "$package" || true)" != 1 ]; then
    echo "FAIL LANES $lanes: the LANES line of ice_pkg.sv was not set"
    exit 1
  fi

  # ELABORATION
  # Verilator reports an $error of elaboration as %Warning-USERERROR and, with
  # -Wno-fatal, still exits with 0. A size is therefore taken as stopped when
  # the log holds a USERERROR line, and exit codes above 1 (a crash or the
  # time-out) fail at every size.
  status=0
  (cd "$dir" && timeout 600 verilator --lint-only -Wno-fatal --top-module "$top" -f files.f) \
      > "$dir/lint.log" 2>&1 || status=$?
  stops=$(grep -c '^%[A-Za-z]*-USERERROR' "$dir/lint.log" || true)
  errors=$(grep -c '^%Error' "$dir/lint.log" || true)
  warnings=$(grep '^%Warning' "$dir/lint.log" | grep -vc 'USERERROR' || true)
  message=$(grep '^%[A-Za-z]*-USERERROR: ' "$dir/lint.log" | grep -m 1 -o "LANES $lanes needs [0-9]* H write ports.*" || true)

  if [ $status -gt 1 ]; then
    echo "FAIL LANES $lanes: the lint run did not finish (exit $status, see $dir/lint.log)"
    failed=1
  elif [ "$lanes" -le 4 ]; then
    if [ $status -eq 0 ] && [ "$errors" = 0 ] && [ "$stops" = 0 ]; then
      echo "PASS LANES $lanes: elaborates, $warnings warnings"
    else
      echo "FAIL LANES $lanes: $stops stops and $errors errors (see $dir/lint.log)"
      grep -m 3 -E '^%(Error|Warning-USERERROR)' "$dir/lint.log" || true
      failed=1
    fi
  elif [ -n "$message" ]; then
    echo "PASS LANES $lanes: stopped with '$message'"
  else
    echo "FAIL LANES $lanes: elaboration is not stopped for its H write ports ($stops stops, $errors errors, $warnings warnings, see $dir/lint.log)"
    failed=1
  fi
done

exit $failed
