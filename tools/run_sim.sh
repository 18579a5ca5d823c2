#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/run_sim.sh FILELIST TOP WORKDIR [+PLUSARG ...]   (SIM_THREADS, default 4)" >&2
  exit 2
fi
filelist=$1
top=$2
workdir=$3
shift 3

mkdir -p "$workdir"
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --cache "$workdir/cache" "$@"
