#!/usr/bin/env bash
# Antenna values of the abstracts on good and bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
abstract=${1:-build/vdet_engine/vdet_engine.lef}
routed_def=${2:-build/vdet_engine/final.def}
work=${ANTENNA_WORK:-build/antenna_test}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
memories=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
lefs=("$kit/sg13g2_tech.lef" "$kit/sg13g2_stdcell.lef" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
      "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")
passed=0
failed=0
mkdir -p "$work"

pass() { echo "antenna test: PASS $*"; passed=$((passed + 1)); }
fail() { echo "antenna test: FAIL $*"; failed=$((failed + 1)); }

check() {
  python3 flow/check_abstract_antennas.py --abstract "$1" --def "$routed_def" --level vdet_engine \
    --lefs "${lefs[@]}" > "$2" 2>&1
}

# Check the partition's abstract as the flow wrote it
echo "antenna test: checking $abstract"
if [ ! -f "$abstract" ] || [ ! -f "$routed_def" ]; then
  fail "missing $abstract or $routed_def"
elif check "$abstract" "$work/good.log"; then
  pass "$(tail -n 1 "$work/good.log")"
else
  fail "the flow's abstract: $(tail -n 1 "$work/good.log")"
fi

# Remove both values of the first input pin, which the check must name
if [ -f "$abstract" ]; then
  pin=$(awk '/^  PIN /{name=$2} /DIRECTION INPUT/{print name; exit}' "$abstract")
  awk -v pin="$pin" '$1 == "PIN" {inside = ($2 == pin)} $1 == "END" && $2 == pin {inside = 0}
    !(inside && ($1 == "ANTENNAGATEAREA" || $1 == "ANTENNADIFFAREA"))' "$abstract" > "$work/no_values.lef"
  echo "antenna test: removed the values of $pin in $work/no_values.lef"
  if check "$work/no_values.lef" "$work/no_values.log"; then
    fail "a pin without values passed"
  elif grep -qF "FAIL $pin: 0 ANTENNAGATEAREA and 0 ANTENNADIFFAREA" "$work/no_values.log"; then
    pass "$(grep -F "FAIL $pin:" "$work/no_values.log")"
  else
    fail "the check failed without naming $pin: $(tail -n 1 "$work/no_values.log")"
  fi

  # Halve the gate area of the same pin
  awk -v pin="$pin" '$1 == "PIN" {inside = ($2 == pin)}
    inside && $1 == "ANTENNAGATEAREA" {printf "    ANTENNAGATEAREA %.4f ;\n", $2 / 2; next} {print}' \
    "$abstract" > "$work/wrong_value.lef"
  if check "$work/wrong_value.lef" "$work/wrong_value.log"; then
    fail "a wrong gate area passed"
  elif grep -qF "FAIL $pin: gate area" "$work/wrong_value.log"; then
    pass "$(grep -F "FAIL $pin:" "$work/wrong_value.log")"
  else
    fail "the check failed without naming $pin: $(tail -n 1 "$work/wrong_value.log")"
  fi
fi

# Annotate a block whose input open_in reaches nothing, without and with an exception for it
echo "antenna test: annotating tests/antenna/open_pin.def"
if make --no-print-directory -f Makefile -f tests/antenna/antenna.mk annotate_open ANTENNA_WORK="$work" > "$work/open.log" 2>&1; then
  fail "the annotation wrote values for a block with an open input"
elif grep -q "antenna: 1 signal pins of antenna_probe have no antenna value: open_in" "$work/open/annotate.log"; then
  pass "$(grep -o "antenna: 1 signal pins.*" "$work/open/annotate.log" | head -n 1)"
else
  fail "the annotation stopped without naming open_in: $(tail -n 3 "$work/open.log")"
fi
if make --no-print-directory -f Makefile -f tests/antenna/antenna.mk annotate_excepted ANTENNA_WORK="$work" > "$work/excepted.log" 2>&1 \
   && grep -q "^Antenna values: 1 inputs, 1 outputs, 0 inouts, 1 excepted" "$work/excepted/annotate.log"; then
  pass "$(grep "^Antenna values" "$work/excepted/annotate.log")"
else
  fail "the annotation with an exception for open_in: $(tail -n 3 "$work/excepted.log")"
fi

echo "antenna test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
