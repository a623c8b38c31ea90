#!/usr/bin/env python3
"""Splice the routed nets of a metal-only change into the edited DEF."""

import argparse
import re
import sys

from eco_netlist import tcl_words

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--edited", required=True, help="DEF after the netlist edits, every other wire as in the base")
    parser.add_argument("--routed", required=True, help="DEF of the routing run")
    parser.add_argument("--nets", required=True, help="route list of the edit step")
    parser.add_argument("--free", help="nets that the routing run left free to move")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of each via")
    parser.add_argument("--layers", required=True, help="comma-separated layers that the new wires may use")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_route_list(path):
    kinds = {}
    with open(path) as channel:
        for line in channel:
            words = tcl_words(line.strip())
            if len(words) >= 2 and words[0] in ("full", "branch"):
                kinds[words[1]] = words[0]
    return kinds


def via_layers(lef_paths, def_text):
    """Layers of every via that the LEF files and the DEF's VIAS section define."""
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and words[0:1] and words[0].upper() == "LAYER":
                    layers[name].add(words[1])
                elif name and len(words) == 2 and words[0].upper() == "END" and words[1] == name:
                    name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if found:
                layers[match.group(1)] = set(found.groups())
    return layers


def net_entries(text):
    """Each net's entry in the NETS section, by name, and the section's span."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    entries = {}
    order = []
    body = text[start.end():end.start()]
    for match in re.finditer(r"^    - (\S+) .*?;\s*$", body, re.S | re.M):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order, start.end(), end.start()


def statements(entry):
    """Wiring statements of a net entry: each NEW or ROUTED part as a list of words."""
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", entry)
    if not routed:
        return []
    wiring = entry[routed.start():]
    wiring = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|SHIELDNET)\b", wiring)[0]
    parts = re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", wiring)
    return [part.replace(";", " ").split() for part in parts if part.strip()]


def appended(entry, extra):
    """A net entry with the pins of another entry of the same net and its wiring added as further paths."""
    routed = re.search(r"\+ ROUTED\s", extra)
    if not routed:
        return entry
    wiring = extra[routed.end():].rstrip().rstrip(";").rstrip()
    wiring = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", wiring)[0].rstrip()
    head = re.search(r"\+ (?:USE|ROUTED|FIXED)\b", entry)
    extra_head = re.search(r"\+ (?:USE|ROUTED|FIXED)\b", extra)
    entry = extra[:extra_head.start()] + entry[head.start():]
    body = entry.rstrip().rstrip(";").rstrip()
    joint = "\n      NEW " if re.search(r"\+ (?:ROUTED|FIXED)\s", body) else "\n      + ROUTED "
    return f"{body}{joint}{wiring} ;"


def shapes(entry):
    """Segments, vias and patches of a net entry, with the layers that each one uses."""
    found = []
    for words in statements(entry):
        layer = words[0]
        text = " ".join(words[1:])
        text = re.sub(r"\b(TAPER|TAPERRULE \S+|STYLE \d+|MASK \d+)\b", "", text)
        points = []
        previous = None
        for x, y in POINT.findall(text.split("RECT")[0].split("VIRTUAL")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        rect = re.search(r"RECT \(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)", text)
        tail = re.sub(r"\([^)]*\)", " ", text.split("RECT")[0]).split()
        via = tail[-1] if tail else None
        if rect:
            found.append(("rect", layer, points[0], tuple(int(value) for value in rect.groups())))
        for first, second in zip(points, points[1:]):
            found.append(("segment", layer, first, second))
        if via:
            found.append(("via", via, points[-1], None))
    return found


def nodes(found, vias):
    """Points of a net's wire where paths may meet, by layer: ends of segments, patches' anchors, vias."""
    points = set()
    for kind, layer, first, second in found:
        if kind == "segment":
            points |= {(layer, first), (layer, second)}
        elif kind == "rect":
            points.add((layer, first))
        else:
            points |= {(via_layer, first) for via_layer in vias.get(layer, ())}
    return points


def joints(old, new, vias):
    """Segments that join each end of a new branch lying inside an old wire to a node of that wire.

    The extraction follows a net's paths from node to node, so a branch that ends on the middle of an
    old segment or inside a patch touches the wire but is not joined to it. The joint runs along the
    old segment to its nearer end, or inside the patch to its anchor, so it draws no new metal.
    """
    old_nodes = nodes(old, vias)
    extra = []
    for layer, point in sorted(nodes(new, vias) - old_nodes):
        joint = None
        for kind, old_layer, first, second in old:
            if old_layer != layer:
                continue
            if kind == "segment":
                axis = 0 if first[1] == second[1] else 1
                low, high = sorted((first[axis], second[axis]))
                if point[1 - axis] == first[1 - axis] and low < point[axis] < high:
                    end = first if abs(first[axis] - point[axis]) <= abs(second[axis] - point[axis]) else second
                    joint = (layer, point, end)
                    break
            elif kind == "rect":
                x0, y0, x1, y1 = second
                inside = first[0] + x0 <= point[0] <= first[0] + x1 and first[1] + y0 <= point[1] <= first[1] + y1
                if inside and (point[0] == first[0] or point[1] == first[1]):
                    joint = (layer, point, first)
                    break
        if joint:
            extra.append(joint)
    return extra


def covered(old, new):
    """Whether every old shape is among the new ones; a segment may be split along its length."""
    runs = {}
    exact = set()
    for kind, layer, first, second in new:
        if kind == "segment":
            axis = 0 if first[1] == second[1] else 1
            fixed = first[1 - axis]
            low, high = sorted((first[axis], second[axis]))
            runs.setdefault((layer, axis, fixed), []).append((low, high))
        else:
            exact.add((kind, layer, first, second))
    missing = []
    for kind, layer, first, second in old:
        if kind != "segment":
            if (kind, layer, first, second) not in exact:
                missing.append((kind, layer, first, second))
            continue
        axis = 0 if first[1] == second[1] else 1
        fixed = first[1 - axis]
        low, high = sorted((first[axis], second[axis]))
        reach = low
        for run_low, run_high in sorted(runs.get((layer, axis, fixed), [])):
            if run_low <= reach:
                reach = max(reach, run_high)
        if reach < high:
            missing.append((kind, layer, first, second))
    return missing


def main():
    args = parse_arguments()
    allowed = set(args.layers.split(","))
    kinds = read_route_list(args.nets)
    if args.free:
        with open(args.free) as channel:
            for name in channel.read().split():
                if name != "*":
                    kinds.setdefault(name, "free")
    with open(args.edited) as channel:
        edited = channel.read()
    with open(args.routed) as channel:
        routed = channel.read()
    vias = via_layers(args.lef, edited)
    edited_entries, order, start, end = net_entries(edited)
    routed_entries, _, _, _ = net_entries(routed)
    with open(args.base) as channel:
        base_entries, _, _, _ = net_entries(channel.read())

    failures = 0
    counts = {"full": 0, "branch": 0, "free": 0, "moved": 0, "joints": 0}
    for name, kind in sorted(kinds.items()):
        if name not in routed_entries or name not in edited_entries:
            print(f"FAIL {name}: not in both DEF files")
            failures += 1
            continue
        old = shapes(base_entries[name]) if name in base_entries else []
        new = shapes(routed_entries[name])

        # Check the layers of the wires that the change adds
        added = [shape for shape in new if shape not in old]
        used = set()
        for kind_of, layer, _, _ in added:
            used |= vias.get(layer, {layer}) if kind_of == "via" else {layer}
        outside = used - allowed
        if outside:
            print(f"FAIL {name}: new wire on {', '.join(sorted(outside))}")
            failures += 1


        # A net left free to move keeps its old wire where the router did not move it
        if kind == "free":
            if not covered(old, new) and not covered(new, old):
                counts["free"] += 1
                continue
            kind = "moved"

        # A net that only gained pins keeps its wire, and the new branches are added to it
        if kind == "branch":
            edited_entries[name] = appended(edited_entries[name], routed_entries[name])
            for layer, first, second in joints(old, [shape for shape in new if shape not in old], vias):
                body = edited_entries[name].rstrip().rstrip(";").rstrip()
                edited_entries[name] = f"{body}\n      NEW {layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} ) ;"
                counts["joints"] += 1
                print(f"Net {name}: joint on {layer} from {first} to the old wire's node {second}")
            missing = covered(old, shapes(edited_entries[name]))
            if missing:
                print(f"FAIL {name}: {len(missing)} shapes of its wire changed, first {missing[0]}")
                failures += 1
        else:
            edited_entries[name] = routed_entries[name]
        final = shapes(edited_entries[name])
        removed = set()
        for kind_of, layer, _, _ in (shape for shape in old if shape not in final):
            removed |= vias.get(layer, {layer}) if kind_of == "via" else {layer}
        counts[kind] += 1
        print(f"Net {name}: {kind}, {len(added)} new shapes on {', '.join(sorted(used)) or 'no layer'}, "
              f"shapes removed from {', '.join(sorted(removed)) or 'no layer'}")

    with open(args.out, "w") as channel:
        channel.write(edited[:start])
        for name in order:
            channel.write(edited_entries[name])
            channel.write("\n")
        channel.write(edited[end:])
    print(f"Spliced {counts['full']} nets routed anew, {counts['branch']} with new branches and {counts['moved']} moved "
          f"to make way into {args.out}; {counts['free']} nets left free kept their wires; "
          f"{counts['joints']} joints of branches to old wires")
    if failures:
        print(f"{failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
