#!/usr/bin/env bash
# RTL simulation in poppy
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_rtl.sh FILELIST TOP SEED [PLUSARGS...]" >&2
  exit 2
fi
filelist=$1
top=$2
seed=$3
shift 3

# Compile and run four-state on one thread
exec poppy sim -f "$filelist" --timescale 1ns/1ps --top "$top" --seed "$seed" \
  --threads 1 --build-threads 2 "$@"
