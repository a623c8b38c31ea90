#!/usr/bin/env bash
# Second port check: box records of both kits
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
reference=${1:-build/ref_sky130/vdet.v}
ihp_top=${2:-build/vdet/synth.v}
ihp_engine=${3:-build/vdet_engine/synth.v}
case_folder=${CASE:-tests/cases/workload}
limit=${PORT_TIMEOUT:-3600}
work=${PORT_WORK:-build/v1/port}
case $work in /*) ;; *) work=$root/$work ;; esac
problems=()

problem() {
  echo "port: FAIL $*"
  problems+=("$*")
}

mkdir -p "$work/sky130" "$work/ihp"
echo "port: reference $reference"
echo "port: IHP top $ihp_top, partition $ihp_engine"
echo "port: case $case_folder"

# Models of both kits
sky130=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
ihp=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sky130_models=(
  "$sky130/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$sky130/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sky130/sky130_fd_sc_hd/verilog/primitives.v"
)
sky130_cells=$sky130/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
ihp_models=(
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$ihp/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$ihp/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
ihp_cells=$ihp/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for file in "${sky130_models[@]}" "$sky130_cells" "${ihp_models[@]}" "$ihp_cells" \
            "$case_folder/expected.hex" "$case_folder/pixels.hex" "$case_folder/regs.hex" \
            "$case_folder/cascade.hex"; do
  [ -f "$file" ] || problem "missing $file"
done

# Copy the netlists, so that a flow rerun cannot change them under the simulator
sky130_ready=1
ihp_ready=1
for pair in "$reference:$work/sky130/vdet.v:sky130_ready" "$ihp_top:$work/ihp/vdet.v:ihp_ready" \
            "$ihp_engine:$work/ihp/vdet_engine.v:ihp_ready"; do
  IFS=: read -r source copy flag <<< "$pair"
  if [ -s "$source" ]; then
    cp "$source" "$copy"
    echo "port: $source ($(stat -c %y "$source" | cut -d. -f1), $(grep -cE '^ *(sky130|sg13g2)_' "$copy") cells)"
  else
    problem "missing netlist $source"
    printf -v "$flag" 0
  fi
done

# Silence the reference memories' message on every access
sed -n 's/^ *sky130_sram_[0-9a-z_]* \(\\[^ ]*\) *(.*/defparam dut.\1 .VERBOSE = 0;/p' "$work/sky130/vdet.v" \
  > "$work/sky130/macro_params.svh"
touch "$work/ihp/macro_params.svh"

# File lists, with the sky130 cells last because they leave default_nettype none behind
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "+define+MACRO_PARAMS"
  echo "+incdir+$work/sky130"
  echo "$root/tests/port/records_tb.sv"
  echo "$work/sky130/vdet.v"
  printf '%s\n' "${sky130_models[@]}"
  echo "-v $sky130_cells"
} > "$work/sky130/files.f"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${ihp_models[@]}"
  echo "-v $ihp_cells"
  echo "$work/ihp/vdet.v"
  echo "$work/ihp/vdet_engine.v"
  echo "$root/tests/port/records_tb.sv"
} > "$work/ihp/files.f"

# Run both netlists side by side, two threads each
start=$SECONDS
pids=()
for kit in sky130 ihp; do
  ready_flag=${kit}_ready
  rm -f "$work/$kit/sim.log" "$work/$kit/status"
  if [ "${!ready_flag}" -eq 1 ]; then
    echo "port: $kit: simulating the case (log $work/$kit/sim.log)"
    (
      SIM_THREADS=2 timeout "$limit" tools/sim_netlist.sh "$work/$kit/files.f" records_tb \
        "+case=$root/$case_folder" > "$work/$kit/sim.log" 2>&1
      echo $? > "$work/$kit/status"
    ) &
    pids+=($!)
  else
    echo "port: $kit: not run"
  fi
done

# Report progress until both have ended
while true; do
  running=0
  for pid in "${pids[@]}"; do kill -0 "$pid" 2>/dev/null && running=1; done
  [ "$running" -eq 0 ] && break
  sleep 10
  line=""
  for kit in sky130 ihp; do
    [ -f "$work/$kit/sim.log" ] || continue
    line="$line $kit $(grep -c '^RECORD ' "$work/$kit/sim.log") records,"
  done
  echo "port: $((SECONDS - start)) s:${line%,}"
done
wait
echo "port: simulations took $((SECONDS - start)) s"

# Check one log and sort its records
take_records() {
  local kit=$1
  local log=$work/$kit/sim.log
  local status
  status=$(cat "$work/$kit/status" 2>/dev/null || echo none)
  grep -E "^(records: |COUNTER )" "$log" | sed "s/^/port: $kit: /"
  if [ "$status" = 124 ]; then
    problem "$kit: timed out after $limit s"
    return 1
  fi
  if [ "$status" != 0 ] || ! grep -qx "BENCH DONE" "$log"; then
    grep -Ev "^(RECORD |records: |COUNTER )" "$log" | tail -n 20
    problem "$kit: the simulation did not finish cleanly (exit code $status)"
    return 1
  fi
  local unparsed
  unparsed=$(grep -E "^RECORD " "$log" | grep -cvE "^RECORD [0-9a-f]{16}$")
  if [ "$unparsed" -ne 0 ]; then
    grep -E "^RECORD " "$log" | grep -vE "^RECORD [0-9a-f]{16}$" | head -n 5
    problem "$kit: $unparsed record lines do not parse"
    return 1
  fi
  grep "^RECORD " "$log" | cut -d' ' -f2 | sort > "$work/$kit/records.txt"
  local count announced counter
  count=$(wc -l < "$work/$kit/records.txt")
  announced=$(sed -n 's/^RECORDS \([0-9][0-9]*\)$/\1/p' "$log")
  counter=$(sed -n 's/^COUNTER RECORDS \([0-9][0-9]*\)$/\1/p' "$log")
  echo "port: $kit: $count records"
  [ "$count" = "$announced" ] || problem "$kit: $count record lines, the harness counted ${announced:-none}"
  [ "$count" = "$counter" ] || problem "$kit: $count records, the RECORDS register reads ${counter:-none}"
  [ "$count" -gt 0 ] || problem "$kit: no records"
}

sky130_ok=0
ihp_ok=0
[ "$sky130_ready" -eq 1 ] && take_records sky130 && sky130_ok=1
[ "$ihp_ready" -eq 1 ] && take_records ihp && ihp_ok=1

# Each kit's records against the model's, as a multiset
tr 'A-F' 'a-f' < "$case_folder/expected.hex" | sort > "$work/expected.txt"
echo "port: model: $(wc -l < "$work/expected.txt") boxes in $case_folder/expected.hex"
for kit in sky130 ihp; do
  ok_flag=${kit}_ok
  [ "${!ok_flag}" -eq 1 ] || continue
  comm -23 "$work/$kit/records.txt" "$work/expected.txt" > "$work/$kit/not_in_model.txt"
  extra=$(wc -l < "$work/$kit/not_in_model.txt")
  if [ "$extra" -eq 0 ]; then
    echo "port: $kit: every record equals a box of the model"
  else
    head -n 5 "$work/$kit/not_in_model.txt" | sed "s/^/port: $kit: not in the model: /"
    problem "$kit: $extra records differ from every box of the model"
  fi
  proposed=$(sed -n 's/^COUNTER BOXES_PROPOSED \([0-9][0-9]*\)$/\1/p' "$work/$kit/sim.log")
  dropped=$(sed -n 's/^COUNTER BOXES_DROPPED \([0-9][0-9]*\)$/\1/p' "$work/$kit/sim.log")
  stale=$(sed -n 's/^COUNTER BOXES_STALE \([0-9][0-9]*\)$/\1/p' "$work/$kit/sim.log")
  records=$(wc -l < "$work/$kit/records.txt")
  if [ "${proposed:-x}" != "$(wc -l < "$work/expected.txt")" ]; then
    problem "$kit: BOXES_PROPOSED reads ${proposed:-none}, the model proposes $(wc -l < "$work/expected.txt")"
  elif [ $((records + ${dropped:-0} + ${stale:-0})) -ne "$proposed" ]; then
    problem "$kit: $records records + ${dropped:-none} dropped + ${stale:-none} stale is not $proposed proposed"
  fi
done

# Both kits against each other, as sorted lists
if [ "$sky130_ok" -eq 1 ] && [ "$ihp_ok" -eq 1 ]; then
  if cmp -s "$work/sky130/records.txt" "$work/ihp/records.txt"; then
    echo "port: sky130 and IHP give identical sorted record lists"
  else
    diff "$work/sky130/records.txt" "$work/ihp/records.txt" | grep '^[<>]' | head -n 10 | sed 's/^/port: /'
    problem "sky130 and IHP records differ ($(diff "$work/sky130/records.txt" "$work/ihp/records.txt" | grep -c '^[<>]') lines)"
  fi
else
  problem "the kits were not compared"
fi

if [ "${#problems[@]}" -eq 0 ]; then
  echo "PORT CHECK PASS: $(wc -l < "$work/ihp/records.txt") records identical on sky130 and IHP and equal to the model's boxes ($((SECONDS - start)) s)"
else
  echo "PORT CHECK FAIL: ${#problems[@]} problems, first: ${problems[0]}"
  exit 1
fi
