#!/usr/bin/env bash
# Kit wrapper equivalence run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seeds=("${@:-1}")
: "${PDK_ROOT:?PDK_ROOT must point at the kits}"
sky130_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sky130_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

work=$(mktemp -d)
if [ -z "${KEEP:-}" ]; then
  trap 'rm -rf "$work"' EXIT
else
  echo "wrappers: work folder $work"
fi
cd "$root"

# prefix each kit's module names so that both sets build into one bench
for kit in sky130 ihp; do
  for source in rtl/kit/$kit/*.sv; do
    sed -E "s/^module (vd_[a-z0-9_]+)/module ${kit}_\1/" "$source" > "$work/${kit}_$(basename "$source")"
  done
done

# list the models by path, with the sky130 cells last because they leave default_nettype none behind
cat > "$work/models.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$sky130_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
$sky130_sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$ihp_sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$ihp_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$ihp_cells/sg13g2_udp.v
-v $ihp_cells/sg13g2_stdcell.v
$sky130_cells/primitives.v
-v $sky130_cells/sky130_fd_sc_hd.v
EOF
{
  echo rtl/lib/vd_sync.sv
  ls "$work"/sky130_*.sv "$work"/ihp_*.sv
  echo tests/wrappers/tb.sv
  echo -f "$work/models.f"
} > "$work/files.f"

# lint each kit's wrappers as the RTL sees them
for kit in sky130 ihp; do
  echo "wrappers: Verilator lint of rtl/kit/$kit"
  verilator --lint-only --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-MULTITOP \
    rtl/lib/vd_sync.sv rtl/kit/$kit/*.sv -f "$work/models.f" > "$work/lint_$kit.log" 2>&1 || {
    cat "$work/lint_$kit.log"
    echo "wrappers: FAIL: Verilator rejects rtl/kit/$kit"
    exit 1
  }
  if grep -E "^%Warning-[A-Z]+: (rtl|tests)/" "$work/lint_$kit.log"; then
    echo "wrappers: FAIL: lint warnings in rtl/kit/$kit"
    exit 1
  fi
done

passed=0
failed=0

# run the bench in the simulator
for seed in "${seeds[@]}"; do
  echo "wrappers: simulator, seed $seed"
  if tools/sim_rtl.sh "$work/files.f" tb "$seed" > "$work/sim_$seed.log" 2>&1 \
      && grep -qx "BENCH PASS" "$work/sim_$seed.log"; then
    grep "^wrappers:" "$work/sim_$seed.log"
    passed=$((passed + 1))
  else
    grep -Ev " (Reading|Writing) " "$work/sim_$seed.log" | tail -n 40
    failed=$((failed + 1))
  fi
done

# build and run the same bench in Verilator
echo "wrappers: Verilator build"
if verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tb -j 4 -Mdir "$work/obj" \
    -f "$work/files.f" > "$work/verilator_build.log" 2>&1; then
  for seed in "${seeds[@]}"; do
    echo "wrappers: Verilator, seed $seed"
    if "$work/obj/Vtb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$work/verilator_$seed.log" 2>&1 \
        && grep -qx "BENCH PASS" "$work/verilator_$seed.log"; then
      grep "^wrappers:" "$work/verilator_$seed.log"
      passed=$((passed + 1))
    else
      grep -Ev " (Reading|Writing) " "$work/verilator_$seed.log" | tail -n 40
      failed=$((failed + 1))
    fi
  done
else
  tail -n 40 "$work/verilator_build.log"
  failed=$((failed + 1))
fi

echo "wrappers: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
