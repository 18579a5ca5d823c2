#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# ICE_DESIGN names another design file, such as the patched copy's.
design=${ICE_DESIGN:-design.json}
if [ -f "$design" ]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > /tmp/rtl_files.$$
else
  { echo rtl/ice_pkg.sv; ls rtl/*.sv | grep -v '^rtl/ice_pkg.sv$'; } > /tmp/rtl_files.$$
fi

cat /tmp/rtl_files.$$
for model in tb/models/*.sv; do
  grep -qxF "$model" /tmp/rtl_files.$$ || echo "$model"
done
rm -f /tmp/rtl_files.$$
