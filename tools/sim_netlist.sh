#!/usr/bin/env bash
# Gate-level simulation in poppy
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/sim_netlist.sh FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi
filelist=$1
top=$2
shift 2

# Run four-state from X with the cells' specify blocks off, on at most 4 threads
exec poppy sim -f "$filelist" --timescale 1ns/1ps -nospecify --top "$top" --seed 1 \
  --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" "$@"
