#!/usr/bin/env bash
# Synthesis of a small module onto a few cells
set -euo pipefail

if [ $# -lt 5 ] || [ $# -gt 6 ]; then
  echo "usage: tools/map_cells.sh MODULE.v CELLS LIBERTY NETLIST LOG [SDC]" >&2
  exit 2
fi
source_file=$1
cells_file=$2
liberty=$3
netlist=$4
log=$5
constraints=()
if [ $# -eq 6 ]; then
  constraints=(--sdc "$6")
fi

# Bar every cell of the library that the list leaves out
mapfile -t allowed < <(grep -v '^#' "$cells_file" | tr -s ' \t' '\n' | grep .)
if [ ${#allowed[@]} -eq 0 ]; then
  echo "tools/map_cells.sh: no cells in $cells_file" >&2
  exit 2
fi
barred=()
for cell in $(grep -oE '^\s*cell\s*\(\s*"?[A-Za-z0-9_]+' "$liberty" | sed -E 's/.*\(\s*"?//'); do
  case " ${allowed[*]} " in
    *" $cell "*) ;;
    *) barred+=(--dont-use "$cell") ;;
  esac
done

# Without constraints the module is built for area, which takes the fewest spares; a bound on the
# delay from inputs to outputs trades a few more cells for fewer levels
top=$(grep -oE '^\s*module\s+[A-Za-z_][A-Za-z0-9_]*' "$source_file" | head -n 1 | awk '{print $2}')
if ! gatesyn --top "$top" --lib "$liberty" "${barred[@]}" "${constraints[@]}" -o "$netlist" "$source_file" > "$log" 2>&1; then
  tail -n 20 "$log" >&2
  exit 1
fi
grep -E "FLOW-040" "$log" || true
