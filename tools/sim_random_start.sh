#!/usr/bin/env bash
# RTL simulation from a random start
set -euo pipefail

usage() {
  echo "usage: tools/sim_random_start.sh elab FILELIST TOP PART" >&2
  echo "       tools/sim_random_start.sh run FILELIST TOP PART SEED [PLUSARGS...]" >&2
  exit 2
}

[ $# -ge 4 ] || usage
mode=$1
filelist=$2
top=$3
part=$4
shift 4

# Draw every register and latch below PART from the seed, and leave the testbench four-state
part_options=(--two-state-module "$part" --two-state-fast)

case $mode in
  elab)
    exec poppy elab -f "$filelist" --timescale 1ns/1ps --top "$top" --two-state=random:1 "${part_options[@]}"
    ;;
  run)
    [ $# -ge 1 ] || usage
    seed=$1
    shift
    exec poppy sim -f "$filelist" --timescale 1ns/1ps -nospecify --top "$top" --seed "$seed" \
      --threads 1 --build-threads 1 --two-state=random:"$seed" "${part_options[@]}" "$@"
    ;;
  *)
    usage
    ;;
esac
