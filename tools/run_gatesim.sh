#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/run_gatesim.sh FILELIST TOP WORKDIR [+PLUSARG ...]" >&2
  exit 2
fi
filelist=$1
top=$2
workdir=$3
shift 3

mkdir -p "$workdir"
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps -nospecify --threads 3 --cache "$workdir/cache" "$@"
