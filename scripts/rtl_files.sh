#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -f design.json ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > /tmp/rtl_files.$$
else
  { echo rtl/ice_pkg.sv; ls rtl/*.sv | grep -v '^rtl/ice_pkg.sv$'; } > /tmp/rtl_files.$$
fi

cat /tmp/rtl_files.$$
for model in tb/models/*.sv; do
  grep -qxF "$model" /tmp/rtl_files.$$ || echo "$model"
done
rm -f /tmp/rtl_files.$$
