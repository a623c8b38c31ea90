#!/usr/bin/env python3
"""Fill of a merged GDS, in its top cell."""

import argparse
import re
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22
MANUFACTURING_GRID = 0.005
TEXT_DATATYPE = 25

# Fill of each layer in um: its spacing to drawn shapes, the gap between fill shapes, and either template
# passes (width, height), each of which fills what the ones before it left, or pieces (smallest, largest)
# cut from the free area. With templates the partition's Metal2 and Metal3 reached only 30% and 33%, so
# Metal1 to Metal3 are cut from the free area, across the routing direction first, which keeps the
# channels between wires whole.
# The gaps keep an empty window of fill alone below the 75% local maximum.
DEVICE_SPACING = 1.1
HORIZONTAL_CUTS = [db.Polygon.TD_simple, db.Polygon.TD_vtrapezoids, db.Polygon.TD_simple]
VERTICAL_CUTS = [db.Polygon.TD_vtrapezoids, db.Polygon.TD_simple, db.Polygon.TD_vtrapezoids]
LAYERS = {
    "Activ": dict(layer=1, spacing=DEVICE_SPACING, gap=0.8, passes=[(3.4, 3.4)]),
    "GatPoly": dict(layer=5, spacing=DEVICE_SPACING, gap=0.8, passes=[(0.8, 3.4)]),
    "Metal1": dict(layer=8, spacing=0.45, gap=0.6, pieces=(1.0, 3.6), cuts=VERTICAL_CUTS),
    "Metal2": dict(layer=10, spacing=0.45, gap=0.6, pieces=(1.0, 3.6), cuts=HORIZONTAL_CUTS),
    "Metal3": dict(layer=30, spacing=0.45, gap=0.6, pieces=(1.0, 3.6), cuts=VERTICAL_CUTS),
    "Metal4": dict(layer=50, spacing=0.45, gap=0.9, pieces=(1.0, 3.0), cuts=HORIZONTAL_CUTS),
    "Metal5": dict(layer=67, spacing=0.45, gap=0.9, pieces=(1.0, 3.0), cuts=VERTICAL_CUTS),
    "TopMetal1": dict(layer=126, spacing=3.2, gap=3.2, pieces=(5.0, 8.0), cuts=HORIZONTAL_CUTS),
    "TopMetal2": dict(layer=134, spacing=3.2, gap=3.2, pieces=(5.0, 8.0), cuts=VERTICAL_CUTS),
}
DEVICE_LAYERS = ("Activ", "GatPoly")

# Layers next to which a device fill keeps its spacing: Activ, GatPoly, Cont, nSD, pSD, SalBlock, TRANS,
# NWell, nBuLay and PWell:block
DEVICE_NEIGHBOURS = [1, 5, 6, 7, 14, 26, 28, 31, 32, 46]

# Layers that a via cell of the DEF reader holds: the metals and their cuts
VIA_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS without fill")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose macros' obstructions keep metal fill out")
    parser.add_argument("--macros", default="RM_IHPSG13_.*", help="regular expression of the memory macros")
    parser.add_argument("--blocks", default="", help="regular expression of hardened blocks that carry their own fill")
    parser.add_argument("--block-margin", type=float, default=5.0, help="um kept free of fill around each block")
    parser.add_argument("--edge", type=float, default=2.0, help="um kept free of fill along the die edge")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layers to fill")
    parser.add_argument("--base", help="filled GDS of an earlier layout: its fill is kept in each tile whose drawn "
                        "shapes, and those near it, did not change")
    parser.add_argument("--base-unfilled", help="merged GDS of that layout without fill, to find the changed tiles")
    return parser.parse_args()


def lef_obstructions(paths):
    """Layer names that each LEF macro obstructs."""
    layers = {}
    for path in paths:
        macro = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    layers.setdefault(macro, set())
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif in_obs and words[0] == "LAYER" and macro:
                    layers[macro].add(words[1])
    return layers


def cell_layers(layout, cell):
    """GDS layer numbers with shapes anywhere in the cell's tree."""
    used = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            used.add(layout.get_info(index).layer)
    return used


class Difference:
    """Drawn shapes that differ between a merged layout and the base's: the top cell's own shapes on a
    layer, and the instances that only one of the two holds, on the layers that their cells use."""

    def __init__(self, layout, base, top_name):
        self.sources = [(layout, layout.cell(top_name)), (base, base.cell(top_name))]
        placed = []
        for source, top in self.sources:
            found = {}
            for instance in top.each_inst():
                found.setdefault((instance.cell.name, str(instance.cplx_trans)), []).append(instance)
            placed.append(found)
        self.instances = []
        for key in set(placed[0]) ^ set(placed[1]):
            for found in placed:
                for instance in found.get(key, []):
                    self.instances.append((instance.cell, instance.bbox()))
        self.cache = {}

    def on_layer(self, number):
        if number in self.cache:
            return self.cache[number]
        regions = []
        for source, top in self.sources:
            region = db.Region()
            for index in source.layer_indexes():
                info = source.get_info(index)
                if info.layer == number and info.datatype not in (FILL_DATATYPE, TEXT_DATATYPE):
                    region += db.Region(top.shapes(index))
            regions.append(region)
        changed = regions[0] ^ regions[1]
        for cell, box in self.instances:
            layout = cell.layout()
            if any(layout.get_info(index).layer == number and not cell.bbox_per_layer(index).empty()
                   for index in layout.layer_indexes()):
                changed.insert(box)
        self.cache[number] = changed
        return changed


def fill_tile(scratch, fill_index, region, templates, gap):
    """Fill the region pass by pass on one grid from the die's origin, each pass in what the passes before
    it left, and return the boxes. With a free origin fill_region shifts parts of a polygon apart and left
    pieces 0.2 to 0.4 um from each other."""
    fill = db.Region()
    for template, box in templates:
        if region.is_empty():
            break
        step_x = db.Vector(box.width() + gap, 0)
        step_y = db.Vector(0, box.height() + gap)
        scratch.fill_region(region, template, box, step_x, step_y, db.Point(0, 0), None, db.Vector(0, 0), None)
        scratch.flatten(False)
        placed = db.Region(scratch.shapes(fill_index))
        scratch.shapes(fill_index).clear()
        fill += placed
        region = region - placed.sized(gap)
    return fill


def piece_fill(region, modes, gap, smallest, largest, grid):
    """Cut the region into rectangles, keep half a gap inside each one and split each into pieces no larger
    than the largest size. Each further cut direction fills what the ones before it left."""
    half = gap // 2
    fill = db.Region()
    for mode in modes:
        found = db.Region()
        for polygon in region.decompose_trapezoids_to_region(mode).each():
            if not polygon.is_box():
                continue
            box = polygon.bbox()
            left = -(-(box.left + half) // grid) * grid
            bottom = -(-(box.bottom + half) // grid) * grid
            right = (box.right - half) // grid * grid
            top = (box.top - half) // grid * grid
            spans = []
            for low, high in ((left, right), (bottom, top)):
                length = high - low
                if length < smallest:
                    break
                count = min(-(-(length + gap) // (largest + gap)), (length + gap) // (smallest + gap))
                size = min(largest, (length - (count - 1) * gap) // count // grid * grid)
                spans.append([(low + k * (size + gap), low + k * (size + gap) + size) for k in range(count)])
            if len(spans) < 2:
                continue
            for x0, x1 in spans[0]:
                for y0, y1 in spans[1]:
                    found.insert(db.Box(x0, y0, x1, y1))
        if found.is_empty():
            continue
        fill += found
        region = region - found.sized(half)
    return fill


def main():
    args = parse_arguments()
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    um = lambda value: round(value / dbu)
    print(f"Read {args.gds}: top cell {top.name}, die {top.dbbox()}")

    # Sort the top cell's instances into cells, memories and blocks, and leave the vias aside
    macro_pattern = re.compile(args.macros) if args.macros else None
    block_pattern = re.compile(args.blocks) if args.blocks else None
    obstructions = lef_obstructions(args.lef)
    used_layers = {}
    via_cells = set()
    block_cells = set()
    cells = db.Region()
    blocks = db.Region()
    macros = {}
    counts = {"cells": 0, "macros": 0, "blocks": 0}
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name not in used_layers:
            used_layers[name] = cell_layers(layout, cell)
            if used_layers[name] <= VIA_LAYERS:
                via_cells.add(name)
        if name in via_cells:
            continue
        box = instance.bbox()
        cells.insert(box)
        if block_pattern and block_pattern.fullmatch(name):
            blocks.insert(box)
            block_cells.add(cell.cell_index())
            counts["blocks"] += 1
        elif macro_pattern and macro_pattern.fullmatch(name):
            macros.setdefault(name, []).append(box)
            counts["macros"] += 1
        else:
            counts["cells"] += 1
    print(f"Instances: {counts['cells']} cells, {counts['macros']} macros, {counts['blocks']} blocks, "
          f"{len(via_cells)} via cells left aside")

    # Keep-outs of every layer: the die edge, and each block with its margin
    inside = db.Region(die).sized(-um(args.edge))
    keep_out = blocks.sized(um(args.block_margin))
    cells = cells.sized(um(DEVICE_SPACING))

    def drawn_indexes(number):
        return [index for index in layout.layer_indexes()
                if layout.get_info(index).layer == number
                and layout.get_info(index).datatype not in (FILL_DATATYPE, TEXT_DATATYPE)]

    neighbour_indexes = [index for number in DEVICE_NEIGHBOURS for index in drawn_indexes(number)]

    # Read the drawn shapes around a box. The blocks' contents are left out, since no fill comes near them.
    def drawn_shapes(indexes, box, depth=None):
        if not indexes:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, indexes, box, False)
        if block_cells:
            shapes.unselect_cells(list(block_cells))
        if depth is not None:
            shapes.max_depth = depth
        return db.Region(shapes)

    base = None
    if args.base:
        base = db.Layout()
        base.read(args.base)
        base_unfilled = db.Layout()
        base_unfilled.read(args.base_unfilled)
        difference = Difference(layout, base_unfilled, top.name)
        print(f"Read {args.base} and {args.base_unfilled}: {len(difference.instances)} instances differ, "
              f"fill is kept in every tile that did not change")

    tile = um(args.tile)
    grid = um(MANUFACTURING_GRID)
    filled = {}
    for name in args.layers.split(","):
        setting = LAYERS[name]
        number = setting["layer"]
        spacing = um(setting["spacing"])
        gap = um(setting["gap"])
        layer_started = time.time()

        # Keep the metal fill off a memory wherever its layout or its LEF obstructions use the layer
        layer_keep_out = keep_out.dup()
        for macro, boxes in macros.items():
            if number in used_layers[macro] or name in obstructions.get(macro, set()):
                for box in boxes:
                    layer_keep_out.insert(box)

        # Keep the device fill off every cell, and GatPoly fill off the Activ fill
        if name in DEVICE_LAYERS:
            layer_keep_out += cells
            indexes = neighbour_indexes
            depth = 0
            for other in DEVICE_LAYERS:
                if other != name and other in filled:
                    layer_keep_out += filled[other].sized(gap)
        else:
            indexes = drawn_indexes(number)
            depth = None
        layer_keep_out.merge()
        allowed_everywhere = inside - layer_keep_out
        loose_everywhere = inside.sized(gap // 2) - layer_keep_out.sized(-(gap // 2))

        # One template cell a pass, removed again before the GDS is written
        fill_index = layout.layer(number, FILL_DATATYPE)
        templates = []
        for width, height in setting.get("passes", []):
            template = layout.create_cell(f"fill_{name}_{width}x{height}")
            box = db.Box(0, 0, um(width), um(height))
            template.shapes(fill_index).insert(box)
            templates.append((template.cell_index(), box))
        scratch = layout.create_cell(f"fill_{name}_tile")

        # Fill tile by tile, each tile kept half a gap inside its edges so that the tiles' fill keeps the gap
        # Tiles whose drawn shapes, or those within the reach of their fill, changed since the base
        reach = spacing + gap + um(max(max(size) for size in setting.get("passes", [setting.get("pieces", (0, 0))])))
        changed = None
        kept = db.Region()
        if base is not None:
            numbers = [number] + (DEVICE_NEIGHBOURS if name in DEVICE_LAYERS else [])
            changed = db.Region()
            for neighbour in sorted(set(numbers)):
                changed += difference.on_layer(neighbour)
            changed = changed.sized(reach)

        layer_fill = db.Region()
        refilled = 0
        for x in range(die.left, die.right, tile):
            for y in range(die.bottom, die.top, tile):
                own = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
                if changed is not None:
                    if changed.interacting(db.Region(own)).is_empty():
                        kept.insert(own)
                        continue
                    refilled += 1
                drawn = drawn_shapes(indexes, own.enlarged(spacing, spacing), depth)

                # Cut the free area into pieces, each of which keeps half a gap inside its edges
                if "pieces" in setting:
                    allowed = loose_everywhere & db.Region(own)
                    if allowed.is_empty():
                        continue
                    if not drawn.is_empty():
                        allowed -= drawn.sized(max(spacing - gap // 2, 0))
                    smallest, largest = (um(size) for size in setting["pieces"])
                    layer_fill += piece_fill(allowed, setting["cuts"], gap, smallest, largest, grid)
                    continue

                # Or place the templates, a tile kept half a gap inside its edges
                allowed = allowed_everywhere & db.Region(own.enlarged(-(gap // 2), -(gap // 2)))
                if allowed.is_empty():
                    continue
                if not drawn.is_empty():
                    allowed -= drawn.sized(spacing)
                if allowed.is_empty():
                    continue
                layer_fill += fill_tile(scratch, fill_index, allowed, templates, gap)

        # Keep the base's fill in the tiles that did not change
        if base is not None:
            base_fill = db.Region(base.cell(top.name).shapes(base.layer(number, FILL_DATATYPE)))
            layer_fill += base_fill & kept
            print(f"Fill {name}: {refilled} tiles filled anew, the base's fill kept in the others")

        for template, _ in templates:
            layout.delete_cell(template)
        layout.delete_cell(scratch.cell_index())
        top.shapes(fill_index).insert(layer_fill)
        filled[name] = layer_fill
        area = layer_fill.area() * dbu * dbu
        print(f"Fill {name}: {layer_fill.count()} shapes, {area:.0f} um2, "
              f"{100.0 * layer_fill.area() / die.area():.2f}% of the die, {time.time() - layer_started:.0f} s")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"Wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
