#!/usr/bin/env bash
# Four-state reset simulation of the netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top_netlist=${1:-build/vdet/synth.v}
engine_netlist=${2:-build/vdet_engine/synth.v}
work=build/v1/xprop
limit=${XPROP_TIMEOUT:-1200}
passed=0
failed=0

fail() {
  echo "xprop: FAIL $*"
  failed=$((failed + 1))
}

mkdir -p "$work"
echo "xprop: top netlist $top_netlist"
echo "xprop: partition netlist $engine_netlist"

# Find the kit's cell and memory models
ihp=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=(
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$ihp/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
cells=$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models_ok=1
for model in "${models[@]}" "$cells"; do
  if [ ! -f "$model" ]; then
    fail "missing model $model"
    models_ok=0
  fi
done

# Copy each netlist, or write one from a layout database, so that a flow rerun cannot change it
snapshot() {
  local source=$1
  local copy=$2
  rm -f "$copy"
  if [ ! -s "$source" ]; then
    fail "missing netlist $source"
    return 1
  fi
  if [[ $source == *.odb ]]; then
    if ! NETLIST_DB=$source NETLIST_OUT=$copy tools/layout_run.sh tests/scan/write_netlist.tcl "${copy%.v}.log" \
        || [ ! -s "$copy" ]; then
      fail "no netlist written from $source"
      return 1
    fi
  else
    cp "$source" "$copy"
  fi
  echo "xprop: $source ($(stat -c %y "$source" | cut -d. -f1), $(grep -c '^ *sg13g2_' "$copy") cells)"
}

# Write the file list of one bench
write_list() {
  local list=$1
  shift
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${models[@]}"
    echo "-v $cells"
    for file in "$@"; do echo "$root/$file"; done
  } > "$list"
}

# Run one bench and count its CHECK lines
run_bench() {
  local name=$1
  local list=$2
  local top=$3
  local log=$work/$name.log
  local start=$SECONDS
  local status
  echo "xprop: $name: simulating $top (log $log)"
  timeout "$limit" tools/sim_netlist.sh "$list" "$top" > "$log" 2>&1
  status=$?
  grep "^xprop: " "$log" | sed "s/^xprop: /xprop: $name: /"
  echo "xprop: $name: ran $((SECONDS - start)) s, exit code $status"
  if [ "$status" -eq 124 ]; then
    fail "$name: timed out after $limit s"
    return
  fi

  # Take every result line, and refuse one that does not parse
  local checks=0
  local line
  while IFS= read -r line; do
    if [[ $line =~ ^CHECK\ (PASS|FAIL)\ ([A-Za-z0-9_]+)(\ .*)?$ ]]; then
      checks=$((checks + 1))
      if [ "${BASH_REMATCH[1]}" = PASS ]; then
        passed=$((passed + 1))
        echo "xprop: $name: PASS ${BASH_REMATCH[2]}${BASH_REMATCH[3]}"
      else
        fail "$name: ${BASH_REMATCH[2]}${BASH_REMATCH[3]}"
      fi
    else
      fail "$name: unparsed result line: $line"
    fi
  done < <(grep "^CHECK " "$log")

  local announced
  announced=$(sed -n 's/^CHECKS \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || ! grep -qx "BENCH DONE" "$log"; then
    grep -Ev "^(xprop: |CHECK)" "$log" | tail -n 20
    fail "$name: the simulation did not finish (exit code $status)"
  elif [ "$announced" != "$checks" ]; then
    fail "$name: $checks result lines, the bench announced ${announced:-none}"
  fi
}

# Top with the partition netlist under it
top_copy=$work/top.v
engine_copy=$work/engine.v
top_ready=1
engine_ready=1
snapshot "$top_netlist" "$top_copy" || top_ready=0
snapshot "$engine_netlist" "$engine_copy" || engine_ready=0

if [ "$models_ok" -eq 1 ] && [ "$top_ready" -eq 1 ] && [ "$engine_ready" -eq 1 ]; then
  write_list "$work/top.f" "$top_copy" "$engine_copy" tests/xprop/top_tb.sv
  run_bench top "$work/top.f" xprop_top_tb
else
  echo "xprop: top: not run"
fi

# Partition alone
if [ "$models_ok" -eq 1 ] && [ "$engine_ready" -eq 1 ]; then
  write_list "$work/engine.f" "$engine_copy" tests/xprop/engine_tb.sv
  run_bench partition "$work/engine.f" xprop_engine_tb
else
  echo "xprop: partition: not run"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
