#!/usr/bin/env bash
# Scan shift simulation through every chain
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
engine_input=${1:-build/vdet_engine/5_stitch.odb}
top_input=${2:-}
work=${SCAN_WORK:-build/v1/scan}
limit=${SCAN_TIMEOUT:-1200}
passed=0
failed=0

fail() {
  echo "scan: FAIL $*"
  failed=$((failed + 1))
}

mkdir -p "$work"
ihp=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v
memories=(
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
models=(
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "${memories[@]}"
  "$ihp/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
models_ok=1
for model in "${models[@]}" "$cells"; do
  if [ ! -f "$model" ]; then
    fail "missing model $model"
    models_ok=0
  fi
done

# Take a netlist as it is, or write one from a layout database
prepare() {
  local input=$1
  local name=$2
  local netlist=$work/$name.v
  rm -f "$netlist"
  if [ ! -s "$input" ]; then
    fail "$name: missing $input"
    return 1
  fi
  if [[ $input == *.odb ]]; then
    echo "scan: $name: writing a netlist from $input ($(stat -c %y "$input" | cut -d. -f1))"
    if ! NETLIST_DB=$input NETLIST_OUT=$netlist tools/layout_run.sh tests/scan/write_netlist.tcl \
        "$work/$name.netlist.log" || [ ! -s "$netlist" ]; then
      tail -n 10 "$work/$name.netlist.log" 2>/dev/null
      fail "$name: no netlist written from $input"
      return 1
    fi
  else
    cp "$input" "$netlist"
  fi
  echo "scan: $name: $netlist, $(grep -cE '^ *sg13g2_sdf' "$netlist") scan flops, $(grep -cE '^ *sg13g2_' "$netlist") cells"
}

# Stitch report of the stage's folder, where the flow wrote one
report_of() {
  local report
  report=$(dirname "$1")/reports/scan_chains.txt
  [ -f "$report" ] && echo "$report"
}

# Trace the chains and count each traced chain as a result
trace() {
  local name=$1
  shift
  local log=$work/$name.chains.log
  local status
  python3 tests/scan/chains.py "$@" --output "$work/$name.chains.txt" > "$log" 2>&1
  status=$?
  local line
  local results=0
  while IFS= read -r line; do
    if [[ $line =~ ^TRACE\ (PASS|FAIL)\ (chain_[0-9]+)\ (.*)$ ]]; then
      results=$((results + 1))
      if [ "${BASH_REMATCH[1]}" = PASS ]; then
        passed=$((passed + 1))
        echo "scan: $name: traced ${BASH_REMATCH[2]}: ${BASH_REMATCH[3]}"
      else
        fail "$name: ${BASH_REMATCH[2]} ${BASH_REMATCH[3]}"
      fi
    else
      fail "$name: unparsed line from the tracer: $line"
    fi
  done < "$log"
  if [ "$results" -eq 0 ]; then
    fail "$name: the tracer gave no result (exit code $status)"
    return 1
  fi
}

# Shift every chain in the simulator and take the bench's results
shift_chains() {
  local name=$1
  local list=$2
  local log=$work/$name.sim.log
  local start=$SECONDS
  local status
  echo "scan: $name: shifting (log $log)"
  timeout "$limit" tools/sim_netlist.sh "$list" scan_tb "+chains=$root/$work/$name.chains.txt" > "$log" 2>&1
  status=$?
  grep "^scan: " "$log" | sed "s/^scan: /scan: $name: /"
  echo "scan: $name: ran $((SECONDS - start)) s, exit code $status"
  if [ "$status" -eq 124 ]; then
    fail "$name: timed out after $limit s"
    return
  fi
  local checks=0
  local line
  while IFS= read -r line; do
    if [[ $line =~ ^CHECK\ (PASS|FAIL)\ ([A-Za-z0-9_]+)(\ .*)?$ ]]; then
      checks=$((checks + 1))
      if [ "${BASH_REMATCH[1]}" = PASS ]; then
        passed=$((passed + 1))
        echo "scan: $name: shifted ${BASH_REMATCH[2]}${BASH_REMATCH[3]}"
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
    grep -Ev "^(scan: |CHECK)" "$log" | tail -n 20
    fail "$name: the simulation did not finish (exit code $status)"
  elif [ "$announced" != "$checks" ]; then
    fail "$name: $checks result lines, the bench announced ${announced:-none}"
  fi
}

write_list() {
  local list=$1
  shift
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${models[@]}"
    echo "-v $cells"
    for file in "$@"; do echo "$file"; done
  } > "$list"
}

# Partition alone, four chains
engine_ready=0
if prepare "$engine_input" partition; then
  engine_report=${ENGINE_REPORT:-$(report_of "$engine_input")}
  echo "scan: partition: stitch report ${engine_report:-none}"
  trace partition "$work/partition.v" --top vdet_engine --chains 4 --models "$cells" "${memories[@]}" \
    ${engine_report:+--report "$engine_report"} && engine_ready=1
fi
if [ "$models_ok" -eq 1 ] && [ "$engine_ready" -eq 1 ]; then
  write_list "$work/partition.f" "$root/$work/partition.v" "$root/tests/scan/scan_tb.sv"
  shift_chains partition "$work/partition.f"
else
  echo "scan: partition: not shifted"
fi

# Top with the partition under it, twenty chains
if [ -n "$top_input" ]; then
  top_ready=0
  if prepare "$top_input" top && [ "$engine_ready" -eq 1 ]; then
    top_report=${TOP_REPORT:-$(report_of "$top_input")}
    echo "scan: top: stitch report ${top_report:-none}"
    trace top "$work/top.v" --top vdet --chains 20 --models "$cells" "${memories[@]}" "$work/partition.v" \
      --block vdet_engine "$work/partition.chains.txt" ${top_report:+--report "$top_report"} && top_ready=1
  fi
  if [ "$models_ok" -eq 1 ] && [ "$top_ready" -eq 1 ]; then
    write_list "$work/top.f" "+define+SCAN_TOP" "$root/$work/partition.v" "$root/$work/top.v" \
      "$root/tests/scan/scan_tb.sv"
    shift_chains top "$work/top.f"
  else
    echo "scan: top: not shifted"
  fi
else
  echo "scan: top: not run, no top netlist given"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
