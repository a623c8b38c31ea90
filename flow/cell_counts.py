#!/usr/bin/env python3
"""Cell counts and area of a gate netlist."""

import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            area = re.search(r'\barea\s*:\s*([0-9.eE+-]+)', text[match.end():match.end() + 4000])
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def instances(path, areas):
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    return [match.group(1) for match in pattern.finditer(text) if match.group(1) in areas]


def kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "tie"
    return "logic"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_counts.py NETLIST REPORT LIBERTY...")
    netlist, report = sys.argv[1], sys.argv[2]
    areas = liberty_areas(sys.argv[3:])
    cells = instances(netlist, areas)
    if not cells:
        sys.exit(f"cell_counts.py: no library cell found in {netlist}")

    count = {"logic": 0, "buffer": 0, "tie": 0, "macro": 0}
    area = dict.fromkeys(count, 0.0)
    registers = 0
    for cell in cells:
        group = kind(cell)
        count[group] += 1
        area[group] += areas[cell]
        if re.match(r"sg13g2_s?df", cell):
            registers += 1

    std_count = count["logic"] + count["buffer"] + count["tie"]
    std_area = area["logic"] + area["buffer"] + area["tie"]
    lines = [
        f"netlist {netlist}",
        f"logic_cells {count['logic']}",
        f"registers {registers}",
        f"buffers {count['buffer']}",
        f"ties {count['tie']}",
        f"all_cells {std_count}",
        f"macros {count['macro']}",
        f"logic_area_um2 {area['logic']:.1f}",
        f"cell_area_um2 {std_area:.1f}",
        f"macro_area_um2 {area['macro']:.1f}",
    ]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
