#!/usr/bin/env python3
"""Antenna values of an abstract against its routed DEF"""

import argparse
import re
import sys

TOLERANCE = 0.0005
ROUTING_LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
LAYER_NAMES = {level: name for name, level in ROUTING_LEVELS.items()}
ROUTE_WORDS = {"(", ")", "*", "NEW", "+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "VIRTUAL", "RECT", "MASK",
               "TAPER", "TAPERRULE", "STYLE", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "DIST", "NETLIST",
               "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "SHIELD", "SHAPE", ";"}


def fail(message):
    print(f"antenna check: FAIL {message}")


def read_cell_areas(paths):
    """Largest gate and diffusion area that each cell or macro pin states, by (master, pin)."""
    areas = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    areas[(master, pin)] = [0.0, 0.0]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    areas[(master, pin)][slot] = max(areas[(master, pin)][slot], float(words[1]))
    return areas


def route_level(word):
    """Routing level that a layer or via name of a route reaches, or None for any other word."""
    if word in ROUTING_LEVELS:
        return ROUTING_LEVELS[word]
    match = re.match(r"(Top)?[Vv]ia(\d)", word)
    if match:
        return int(match.group(2)) + (6 if match.group(1) else 1)
    return None


def read_def(path):
    """Masters of the components, and the connections and highest routed layer of each net."""
    masters = {}
    nets = {}
    levels = {}
    section = None
    head = None
    name = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                head = []
                name = words[1]
                option = routing = False
            rest = words
            # Keep a statement's words up to its first option, then read the layers of its routes
            if head is not None:
                for index, word in enumerate(words):
                    if word in ("+", ";") or word.startswith("+"):
                        rest = words[index:]
                        break
                    head.append(word)
                else:
                    continue
                if section == "COMPONENTS":
                    masters[head[1]] = head[2]
                else:
                    nets[head[1]] = list(zip(head[3::4], head[4::4]))
                    if head[2::4] != ["("] * len(head[2::4]) or head[5::4] != [")"] * len(head[5::4]):
                        raise SystemExit(f"antenna check: FAIL cannot read the connections of net {head[1]} in {path}")
                head = None
            if section == "NETS":
                for word in rest:
                    if word == "+":
                        option = True
                        continue
                    if option:
                        routing = word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                        option = False
                        continue
                    if not routing:
                        continue
                    level = route_level(word)
                    if level is not None:
                        levels[name] = max(levels.get(name, 0), level)
                    elif word not in ROUTE_WORDS and not re.fullmatch(r"-?\d+", word):
                        raise SystemExit(f"antenna check: FAIL cannot read '{word}' in the route of net {name} in {path}")
    return masters, nets, levels


def read_def_pins(path):
    """Direction and use of each block pin, read from the PINS section alone."""
    pins = {}
    name = None
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = {"net": match.group(2), "direction": None, "use": "SIGNAL", "level": 0}
            if name:
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                if direction:
                    pins[name]["direction"] = direction.group(1)
                if use:
                    pins[name]["use"] = use.group(1)
                for layer in re.findall(r"\+ LAYER (\S+)", line):
                    pins[name]["level"] = max(pins[name]["level"], ROUTING_LEVELS.get(layer, 0))
    return pins


def read_abstract(path):
    """Direction, use and the gate and diffusion statements of every pin of the abstract."""
    pins = {}
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "gate": [], "diff": [], "diff_layer": None}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "ANTENNAGATEAREA":
                pins[pin]["gate"].append(float(words[1]))
            elif pin and words[0] == "ANTENNADIFFAREA":
                pins[pin]["diff"].append(float(words[1]))
                pins[pin]["diff_layer"] = words[3] if len(words) > 4 and words[2] == "LAYER" else None
    return pins


def read_exceptions(path, level):
    exceptions = {}
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise SystemExit(f"antenna check: FAIL cannot read '{line.strip()}' in {path}")
            if fields[0] == level:
                exceptions[fields[1]] = fields[2].strip()
    return exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract LEF to check")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the same block")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs with the kit's antenna values")
    parser.add_argument("--level", required=True, help="block name, as in the exceptions")
    parser.add_argument("--exceptions", default="flow/antenna_exceptions.txt")
    args = parser.parse_args()

    print(f"antenna check: reading {args.design}")
    cell_areas = read_cell_areas(args.lefs)
    masters, nets, levels = read_def(args.design)
    block_pins = read_def_pins(args.design)
    abstract = read_abstract(args.abstract)
    exceptions = read_exceptions(args.exceptions, args.level)
    print(f"antenna check: {len(masters)} components, {len(nets)} nets, {len(block_pins)} pins, "
          f"{len(abstract)} abstract pins, {len(cell_areas)} cell pins")
    if not masters or not nets or not block_pins or not abstract or not cell_areas:
        fail("an input holds no components, nets, pins or cell antenna values")
        return 1

    # Gate and diffusion areas of each net, from the cells on it
    net_areas = {}
    unknown = set()
    for net, connections in nets.items():
        gate = diff = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                continue
            key = (masters.get(instance), pin)
            if key not in cell_areas:
                unknown.add(key)
                continue
            gate += cell_areas[key][0]
            diff += cell_areas[key][1]
        net_areas[net] = (gate, diff)
    if unknown:
        fail(f"{len(unknown)} instance pins have no LEF pin, such as {sorted(map(str, unknown))[:3]}")
        return 1

    failures = 0
    counts = {"INPUT": 0, "OUTPUT": 0, "INOUT": 0}
    for name, pin in sorted(block_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in abstract:
            fail(f"{name}: not in {args.abstract}")
            failures += 1
            continue
        stated = abstract[name]
        gate, diff = net_areas.get(pin["net"], (0.0, 0.0))
        problems = []
        if len(stated["gate"]) != 1 or len(stated["diff"]) != 1:
            problems.append(f"{len(stated['gate'])} ANTENNAGATEAREA and {len(stated['diff'])} ANTENNADIFFAREA statements, not one of each")
        else:
            if abs(stated["gate"][0] - gate) > TOLERANCE:
                problems.append(f"gate area {stated['gate'][0]:.4f}, the routed net reaches {gate:.4f}")
            if abs(stated["diff"][0] - diff) > TOLERANCE:
                problems.append(f"diffusion area {stated['diff'][0]:.4f}, the routed net holds {diff:.4f}")
            layer = LAYER_NAMES.get(max(pin["level"], levels.get(pin["net"], 0)))
            if stated["diff_layer"] != layer:
                problems.append(f"diffusion stated on {stated['diff_layer'] or 'every layer'}, the routed net reaches {layer}")
        lacking = (pin["direction"] == "INPUT" and gate <= 0) or (pin["direction"] == "OUTPUT" and diff <= 0) \
            or (gate <= 0 and diff <= 0)
        if lacking and name not in exceptions:
            problems.append(f"{pin['direction'].lower()} whose net reaches no {'gate' if gate <= 0 else 'driver'}, and no exception")
        if problems:
            fail(f"{name}: {'; '.join(problems)}")
            failures += 1
        else:
            counts[pin["direction"]] = counts.get(pin["direction"], 0) + 1
    extra = [name for name, pin in abstract.items() if pin["use"] not in ("POWER", "GROUND") and name not in block_pins]
    for name in extra:
        fail(f"{name}: in the abstract, not in {args.design}")
        failures += 1

    if failures:
        print(f"antenna check: FAIL {args.abstract}: {failures} pins")
        return 1
    print(f"antenna check: PASS {args.abstract}: {counts['INPUT']} inputs, {counts['OUTPUT']} outputs, "
          f"{counts['INOUT']} inouts carry the values of their routed nets, {len(exceptions)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
