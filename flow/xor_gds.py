#!/usr/bin/env python3
"""Per-layer XOR of two GDS files of one design."""

import argparse
import re
import sys
import time

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--allow", required=True,
                        help="comma-separated layers that may differ, by name (every datatype) or as LAYER/DATATYPE")
    parser.add_argument("--lyp", help="KLayout layer properties, for the layers' names")
    parser.add_argument("--report", help="table of every layer that differs")
    return parser.parse_args()


def layer_names(path):
    """Name of each GDS layer number and of each layer/datatype pair, from a .lyp file."""
    numbers = {}
    pairs = {}
    if not path:
        return numbers, pairs
    with open(path) as channel:
        text = channel.read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        numbers.setdefault(int(layer), name.split(".")[0])
        pairs[(int(layer), int(datatype))] = name
    return numbers, pairs


def own_shapes(layout, cell, index):
    return db.Region(cell.shapes(index))


def instance_keys(cell):
    keys = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(),
               str(instance.a), str(instance.b), instance.na, instance.nb)
        keys.setdefault(key, []).append(instance)
    return keys


def main():
    args = parse_arguments()
    started = time.time()
    numbers, pairs = layer_names(args.lyp)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"Read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells")
    base, changed = layouts
    if base.top_cell().name != changed.top_cell().name or abs(base.dbu - changed.dbu) > 1e-12:
        print("FAIL: the files hold different designs")
        return 1
    top_name = base.top_cell().name
    dbu = base.dbu

    # Every layer/datatype of either file, with its index in each
    layers = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    for key, indexes in layers.items():
        for side, layout in enumerate(layouts):
            if indexes[side] is None:
                indexes[side] = layout.layer(*key)

    # Windows where the files can differ: the top cell's own shapes that differ, its instances that
    # only one file holds, and every placement of a cell whose own contents differ
    windows = db.Region()
    base_top = base.cell(top_name)
    changed_top = changed.cell(top_name)
    for (layer, datatype), (base_index, changed_index) in layers.items():
        difference = own_shapes(base, base_top, base_index) ^ own_shapes(changed, changed_top, changed_index)
        for polygon in difference.each():
            windows.insert(polygon.bbox())
    base_keys = instance_keys(base_top)
    changed_keys = instance_keys(changed_top)
    moved = set(base_keys) ^ set(changed_keys)
    for key in moved:
        for keys in (base_keys, changed_keys):
            for instance in keys.get(key, []):
                windows.insert(instance.bbox())
    print(f"Top cell: {len(moved)} instance placements in one file only")

    differing_cells = []
    for cell in base.each_cell():
        if cell.name == top_name:
            continue
        other = changed.cell(cell.name)
        same = other is not None and instance_keys(cell).keys() == instance_keys(other).keys()
        if same:
            for (layer, datatype), (base_index, changed_index) in layers.items():
                if not (own_shapes(base, cell, base_index) ^ own_shapes(changed, other, changed_index)).is_empty():
                    same = False
                    break
        if not same:
            differing_cells.append(cell.name)
    for name in [cell.name for cell in changed.each_cell() if base.cell(cell.name) is None]:
        differing_cells.append(name)
    for name in differing_cells:
        for layout in layouts:
            cell = layout.cell(name)
            if cell is None:
                continue
            placements = db.RecursiveInstanceIterator(layout, layout.cell(top_name))
            placements.targets = [cell.cell_index()]
            while not placements.at_end():
                box = placements.inst_cell().bbox().transformed(placements.inst_trans())
                windows.insert(box.transformed(placements.trans()))
                placements.next()
    print(f"Cells whose contents differ: {len(differing_cells)}{': ' + ' '.join(differing_cells[:10]) if differing_cells else ''}")
    windows.merge()
    print(f"Windows to compare: {windows.count()}, {windows.area() * dbu * dbu:.1f} um2")

    # XOR of the flattened shapes within the windows, layer by layer
    allowed_numbers = set()
    allowed_pairs = set()
    by_name = {name: number for number, name in numbers.items()}
    for word in args.allow.split(","):
        word = word.strip()
        if "/" in word:
            layer, datatype = word.split("/")
            allowed_pairs.add((int(layer), int(datatype)))
        elif word.isdigit():
            allowed_numbers.add(int(word))
        elif word in by_name:
            allowed_numbers.add(by_name[word])
        else:
            print(f"FAIL: unknown layer {word} in the allowed list")
            return 1

    rows = []
    for (layer, datatype), indexes in sorted(layers.items()):
        if windows.is_empty():
            break
        regions = []
        for side, layout in enumerate(layouts):
            shapes = db.RecursiveShapeIterator(layout, layout.cell(top_name), indexes[side], windows, False)
            regions.append(db.Region(shapes) & windows)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        allowed = layer in allowed_numbers or (layer, datatype) in allowed_pairs
        name = pairs.get((layer, datatype), f"{numbers.get(layer, '?')}.{datatype}")
        rows.append((layer, datatype, name, difference.area() * dbu * dbu, difference.count(), allowed))

    lines = [f"{'Layer':<10} {'Name':<22} {'Area um2':>12} {'Polygons':>9}  Verdict"]
    for layer, datatype, name, area, count, allowed in rows:
        lines.append(f"{f'{layer}/{datatype}':<10} {name:<22} {area:>12.3f} {count:>9}  {'allowed' if allowed else 'FAIL'}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")

    outside = [row for row in rows if not row[5]]
    masks = sorted({row[2].split(".")[0] for row in rows})
    print(f"Layers that differ: {len(rows)}; masks: {', '.join(masks) if masks else 'none'}; "
          f"{time.time() - started:.0f} s")
    if outside:
        print(f"FAIL: {len(outside)} layers outside the allowed list differ")
        return 1
    print("PASS: only allowed layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
