#!/usr/bin/env python3
"""Logic of a metal-only change on spare cells."""

import argparse
import fnmatch
import itertools
import json
import math
import random
import re
import sys

from eco_netlist import (MASK, Library, Miter, Netlist, Simulator, clock_gate_enables, clock_root, odb_name, plain_name,
                         random_word, register_key, tcl_words)

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")

# Wire length in database units at which a spare's wire delay grows as fast as the wire
WIRE_REACH = 200000

# Spare cells that can stand in for a mapped cell, by family: each input of the spare takes a pin of
# the mapped cell or a tie, and its output gives the mapped cell's output. A group holds one cell of
# each kind, so that an inverter may take any of six cells of the group.
SAME = None
SUBSTITUTES = {
    "sg13g2_inv": {"sg13g2_inv": SAME,
                   "sg13g2_nand2": {"A": "A", "B": "A", "Y": "Y"},
                   "sg13g2_nor2": {"A": "A", "B": "A", "Y": "Y"},
                   "sg13g2_a21oi": {"A1": "A", "A2": "A", "B1": 0, "Y": "Y"},
                   "sg13g2_o21ai": {"A1": "A", "A2": "A", "B1": 1, "Y": "Y"},
                   "sg13g2_xor2": {"A": "A", "B": 1, "X": "Y"},
                   "sg13g2_mux2": {"A0": 1, "A1": 0, "S": "A", "X": "Y"}},
    "sg13g2_buf": {"sg13g2_buf": SAME,
                   "sg13g2_xor2": {"A": "A", "B": 0, "X": "X"},
                   "sg13g2_mux2": {"A0": 0, "A1": 1, "S": "A", "X": "X"}},
    "sg13g2_nand2": {"sg13g2_nand2": SAME,
                     "sg13g2_a21oi": {"A1": "A", "A2": "B", "B1": 0, "Y": "Y"}},
    "sg13g2_nor2": {"sg13g2_nor2": SAME,
                    "sg13g2_o21ai": {"A1": "A", "A2": "B", "B1": 1, "Y": "Y"}},
}


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def stand_in(mapped_cell, spare_cell, library):
    """Pins of a spare cell that stands in for a mapped cell: spare pin to mapped pin or tie value."""
    table = SUBSTITUTES.get(family(mapped_cell), {family(mapped_cell): SAME})
    pins = table.get(family(spare_cell), False)
    if pins is False:
        return None
    if pins is SAME:
        return {pin: pin for pin in library.directions[spare_cell]
                if library.direction(spare_cell, pin) in ("input", "output")}
    return pins


# Distance in database units beyond which a new load of a base net, or all of them together, are driven
# through a spare buffer
ISOLATE_DISTANCE = 100000
ISOLATE_TOTAL = 150000

# Distance in database units beyond which the loads of a new net get a spare buffer as a repeater
REPEAT_DISTANCE = 250000

# Delay estimate of the new paths at the slow corner: a spare gate, a um of wire that a spare drives,
# the clock's latency at a register and a register's output delay and setup with uncertainty, in ns
GATE_NS = 0.3
WIRE_NS = 0.004
LATENCY_NS = 3.0
CLOCK_TO_OUTPUT_NS = 0.4
SETUP_NS = 1.0

# Share of a path's time that its gates may take in the mapping; the wires between spares take the rest
GATE_SHARE = 0.4

# The placement of the spares costs each ns that a register input misses the margin as this many
# database units of wire
SLACK_MARGIN_NS = 0.3
SLACK_WEIGHT = 1000000

# Moves of the annealing that places the spares
ANNEAL_STEPS = 150000

# Each load over a base net's fanout limit costs as much as this many ns of missed slack
FANOUT_NS = 2.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("find", "budget", "assign"))
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--base-def", required=True, help="DEF of the routed base, for the places of cells")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the standard cells")
    parser.add_argument("--constant", nargs="*", default=["scan_en=0", "test_mode=0"],
                        help="input ports held in functional mode")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that layout rewires, left out of the comparison")
    parser.add_argument("--state", required=True, help="state passed from find to assign")
    parser.add_argument("--logic", help="find: Verilog of the logic to map; assign: the mapped netlist")
    parser.add_argument("--cells", help="find: the spare gates' cells, onto which the logic is mapped")
    parser.add_argument("--nets", help="find: base nets whose arrival times the assign step reads")
    parser.add_argument("--arrivals", help="assign: arrival, slack and clock of each of those nets in the base")
    parser.add_argument("--period", nargs="*", default=[], help="assign: clock=period in ns")
    parser.add_argument("--max-fanout", type=int, default=8, help="assign: loads that a base net may drive")
    parser.add_argument("--bounds", nargs=2, metavar=("SDC", "OUT"),
                        help="budget: the mapping's own constraints and the file to write with the delay of each path")
    parser.add_argument("--edits", help="assign: edit list for the layout")
    parser.add_argument("--report", help="assign: table of the spares used")
    parser.add_argument("--avoid", help="assign: file of spares that the change may not take, one a line, "
                                        "with # comments")
    parser.add_argument("--prefix", default="eco", help="assign: first part of the new nets' names, the change's name")
    return parser.parse_args()


def load(args):
    library = Library(args.lef, args.lib)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    constants = dict((word.split("=")[0], int(word.split("=")[1])) for word in args.constant)
    print(f"Read {args.base}: {len(base.cells)} cells; {args.patched}: {len(patched.cells)} cells")
    return library, base, patched, constants


def read_places(path):
    """Lower-left corner of every placed component of a DEF, in database units, by its DEF name."""
    places = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.search(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def is_spare(name):
    return SPARE.match(name) is not None


def tie_nets(netlist):
    found = set()
    for net, (instance, pin) in netlist.driver.items():
        if instance != "port" and netlist.cells[instance] in ("sg13g2_tiehi", "sg13g2_tielo"):
            found.add(net)
    return found


def clock_nets(netlist):
    """Nets of the clock networks: from each register's and macro's clock pin back to its root. A clock
    gate's GATE is its enable, which carries data."""
    found = set()
    for instance, pins in netlist.pins.items():
        for pin in ("CLK", "A_CLK", "B_CLK", "GATE", "GATE_N"):
            if pin == "GATE" and netlist.cells[instance] in netlist.library.clock_gates:
                continue
            net = pins.get(pin)
            while net is not None and net not in found:
                found.add(net)
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                cell = netlist.cells[driver[0]]
                inputs = [name for name in netlist.pins[driver[0]]
                          if netlist.library.direction(cell, name) == "input"]
                net = netlist.pins[driver[0]].get("CLK") if cell in netlist.library.clock_gates else (
                    netlist.pins[driver[0]][inputs[0]] if len(inputs) == 1 else None)
    return found


def verilog_expression(expression, names):
    kind = expression[0]
    if kind == "pin":
        return names[expression[1]]
    if kind == "const":
        return f"1'b{expression[1]}"
    if kind == "not":
        return f"~({verilog_expression(expression[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(expression[1], names)} {operator} {verilog_expression(expression[2], names)})"


# Find: the changed registers and their logic on the base's nets

class Patch:
    def __init__(self, base, patched, constants):
        self.base = base
        self.patched = patched
        self.base_sim = Simulator(base, constants)
        self.patched_sim = Simulator(patched, constants)
        self.base_registers = base.registers()
        self.patched_registers = patched.registers()
        self.new_registers = [key for key in self.patched_registers if key not in self.base_registers]
        self.gates = []
        self.memo = {}
        self.reused = {}

        # Base nets by their values, the clock networks, spares and ties left out
        excluded = clock_nets(base) | tie_nets(base)
        self.by_value = {}
        for net, driver in base.driver.items():
            if net in excluded or (driver[0] != "port" and is_spare(driver[0])):
                continue
            value = self.base_sim.value(net)
            if value in (0, MASK):
                continue
            self.by_value.setdefault(value, []).append(net)
        print(f"Base nets by value: {len(self.by_value)} values")

    def changed_registers(self):
        changed = []
        for key, instance in self.patched_registers.items():
            if key not in self.base_registers:
                continue
            base_instance = self.base_registers[key]
            if self.patched_sim.load(instance) != self.base_sim.load(base_instance):
                changed.append(key)
            elif self.patched_sim.clear(instance) != self.base_sim.clear(base_instance):
                raise SystemExit(f"FAIL: the reset of {key} changed, which a metal-only change cannot follow here")
        removed = [key for key in self.base_registers if key not in self.patched_registers
                   and not is_spare(self.base_registers[key])]
        if removed:
            raise SystemExit(f"FAIL: registers without a partner in the patched netlist: {' '.join(removed[:10])}")
        return changed

    def reference(self, net):
        """The base net, new register, constant or new gate that carries a patched net's value."""
        if net in self.memo:
            return self.memo[net]
        leaf = self.patched_sim.leaf(net)
        value = self.patched_sim.value(net)
        if leaf is not None and leaf[0] == "register" and leaf[1][len("register:"):] in self.new_registers:
            result = ("register", leaf[1][len("register:"):], bool(leaf[2]))
        elif value in (0, MASK):
            result = ("const", 1 if value else 0, False)
        elif value in self.by_value:
            result = ("base", value, False)
            self.reused[value] = net
        elif (~value & MASK) in self.by_value:
            result = ("base", ~value & MASK, True)
            self.reused[~value & MASK] = net
        elif leaf is not None:
            raise SystemExit(f"FAIL: {net} ({leaf[1]}) has no counterpart in the base")
        else:
            instance, pin = self.patched.driver[net]
            cell = self.patched.cells[instance]
            inputs = {}
            for name, input_net in self.patched.pins[instance].items():
                if self.patched.library.direction(cell, name) == "input":
                    inputs[name] = self.reference(input_net)
            self.gates.append((self.patched.library.expression(cell, pin), inputs, f"{instance}/{pin}"))
            result = ("gate", len(self.gates) - 1, False)
        self.memo[net] = result
        return result

    def cost(self, reference):
        """New gates that a reference needs."""
        seen = set()
        stack = [reference]
        while stack:
            kind, key, _ = stack.pop()
            if kind == "gate" and key not in seen:
                seen.add(key)
                stack.extend(self.gates[key][1].values())
        return len(seen)

    def cone_nets(self, netlist, net, limit=400):
        found = []
        seen = set()
        stack = [net]
        simulator = self.patched_sim if netlist is self.patched else self.base_sim
        while stack and len(found) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(current)
            if simulator.leaf(current) is not None:
                continue
            instance, _ = netlist.driver[current]
            cell = netlist.cells[instance]
            for name, input_net in netlist.pins[instance].items():
                if netlist.library.direction(cell, name) == "input":
                    stack.append(input_net)
        return found

    def rectify(self, key):
        """Logic for a changed register: the cheapest of its whole new cone and its old D with a new term
        ORed in (or ANDed, where the change only clears)."""
        patched_instance = self.patched_registers[key]
        base_instance = self.base_registers[key]
        target = self.patched_sim.load(patched_instance)
        old_net = self.base.pins[base_instance]["D"]
        old = self.base_sim.value(old_net)
        if self.base_sim.next_state(base_instance) != old:
            raise SystemExit(f"FAIL: the base register {key} does not take D in functional mode")

        # The base's clock gates stay, so a changed load condition can only be narrowed, by feeding the
        # register's own state back on its D where the patched gates hold it
        base_enable = self.base_sim.load_enable(base_instance)
        patched_enable = self.patched_sim.load_enable(patched_instance)
        if patched_enable & ~base_enable & MASK:
            raise SystemExit(f"FAIL: {key} loads where the clock gates of the base hold it, and a metal-only "
                             f"change cannot widen a clock gate's enable")
        whole = self.reference(self.patched.pins[patched_instance]["D"])
        if patched_enable != base_enable:
            print(f"Register {key}: load condition narrowed, its state is fed back where the new enable is low")
            whole = self.hold_where_disabled(key, patched_instance, whole)

        # The old input, or a base net of its complement, which saves the rectifying gate an inverter
        old_reference = ("old", old_net, False)
        if (~old & MASK) in self.by_value:
            old_reference = ("oldbar", ~old & MASK, True)
        choices = [(self.cost(whole), "whole", whole)]

        # Literals for the new term: nets of both cones and the new registers, either way round
        literals = []
        for net in self.cone_nets(self.patched, self.patched.pins[patched_instance]["D"]):
            literals.append(("patched", net))
        for net in self.cone_nets(self.base, old_net):
            literals.append(("base", net))
        values = []
        for side, net in literals:
            value = (self.patched_sim if side == "patched" else self.base_sim).value(net)
            for inverted, word in ((False, value), (True, ~value & MASK)):
                values.append((word, side, net, inverted))

        for operator, needed in (("or", target & ~old & MASK), ("and", ~target & old & MASK)):
            if operator == "or" and old & ~target & MASK:
                continue
            if operator == "and" and target & ~old & MASK:
                continue
            # Each literal of an ORed term covers what the term must add; an ANDed term is an OR of
            # literals, each clear wherever the term must clear
            if operator == "and":
                candidates = [entry for entry in values if (~entry[0] & MASK) & needed == needed]
            else:
                candidates = [entry for entry in values if entry[0] & needed == needed]
            unique = {}
            for entry in candidates:
                unique.setdefault(entry[0], entry)
            candidates = list(unique.values())[:60]
            for size in (1, 2, 3):
                for group in itertools.combinations(candidates, size):
                    if operator == "or":
                        term = MASK
                        for entry in group:
                            term &= entry[0]
                        if (old | term) != target:
                            continue
                    else:
                        term = 0
                        for entry in group:
                            term |= entry[0]
                        if (old & term) != target:
                            continue
                    references = [self.literal_reference(entry) for entry in group]
                    cost = sum(self.cost(reference) for reference in references) + size
                    choices.append((cost, operator, (references, old_reference)))
        whole_cost = choices[0][0]
        choices.sort(key=lambda choice: choice[0])
        cost, kind, reference = choices[0]
        print(f"Register {key}: {kind} with {cost} gates before mapping, against {whole_cost} for the whole cone")
        return kind, reference

    def hold_where_disabled(self, key, instance, data):
        """A new gate that passes the data where the register's patched clock gates load it and its own
        state elsewhere."""
        inputs = {"data": data, "state": self.state_reference(key)}
        enable = ("const", 1)
        for number, enables in enumerate(clock_gate_enables(self.patched, instance)):
            any_enable = ("const", 0)
            for index, net in enumerate(enables):
                pin = f"enable_{number}_{index}"
                inputs[pin] = self.reference(net)
                any_enable = ("or", any_enable, ("pin", pin))
            enable = ("and", enable, any_enable)
        expression = ("or", ("and", enable, ("pin", "data")), ("and", ("not", enable), ("pin", "state")))
        self.gates.append((expression, inputs, f"{instance}/load"))
        return ("gate", len(self.gates) - 1, False)

    def state_reference(self, key):
        """The base net that carries a register's own state, or its complement, or a new register's output."""
        if key in self.new_registers:
            return ("register", key, False)
        word = random_word(f"register:{key}")
        if word in self.by_value:
            return ("base", word, False)
        if (~word & MASK) in self.by_value:
            return ("base", ~word & MASK, True)
        raise SystemExit(f"FAIL: no base net carries the state of {key}")

    def literal_reference(self, entry):
        word, side, net, inverted = entry
        if side == "patched":
            reference = self.reference(net)
            if inverted:
                reference = (reference[0], reference[1], not reference[2])
            return reference
        value = self.base_sim.value(net)
        self.by_value.setdefault(value, []).insert(0, net)
        return ("base", value, inverted)


def write_logic(path, patch, targets):
    """The new logic as a module: base nets and new registers come in, register inputs go out."""
    inputs = {}
    lines = []

    def name(reference):
        kind, key, inverted = reference
        if kind == "const":
            text = f"1'b{key}"
        elif kind == "base":
            text = inputs.setdefault(("base", key), f"base_{len(inputs)}")
        elif kind in ("old", "oldbar"):
            text = inputs.setdefault((kind, key), f"base_{len(inputs)}")
        elif kind == "register":
            text = inputs.setdefault(("register", key), f"base_{len(inputs)}")
        else:
            text = f"gate_{key}"
        return f"~{text}" if inverted else text

    emitted = set()

    def emit(reference):
        kind, key, _ = reference
        if kind != "gate" or key in emitted:
            return
        emitted.add(key)
        expression, pins, _ = patch.gates[key]
        for pin_reference in pins.values():
            emit(pin_reference)
        names = {pin: name(pin_reference) for pin, pin_reference in pins.items()}
        lines.append(f"  assign gate_{key} = {verilog_expression(expression, names)};")

    outputs = []
    for index, (target, (kind, reference)) in enumerate(targets):
        output = f"target_{index}"
        outputs.append(output)
        if kind == "whole":
            emit(reference)
            lines.append(f"  assign {output} = {name(reference)};")
        else:
            references, old = reference
            for item in references:
                emit(item)
            operator = " | " if kind == "or" else " & "
            term = (" & " if kind == "or" else " | ").join(name(item) for item in references)
            lines.append(f"  assign {output} = {name(old)}{operator}({term});")
    wires = [f"  wire gate_{key};" for key in sorted(emitted)]
    ports = list(inputs.values()) + outputs
    with open(path, "w") as channel:
        channel.write("// Generated by flow/eco_patch.py find: the logic of the metal-only change\n")
        channel.write(f"module eco_logic ({', '.join(ports)});\n")
        for port in inputs.values():
            channel.write(f"  input {port};\n")
        for port in outputs:
            channel.write(f"  output {port};\n")
        channel.write("\n".join(wires + lines) + "\nendmodule\n")
    return {value: key for key, value in inputs.items()}, outputs


def find(args):
    library, base, patched, constants = load(args)
    patch = Patch(base, patched, constants)
    changed = patch.changed_registers()
    print(f"New registers: {len(patch.new_registers)}: {' '.join(patch.new_registers)}")
    print(f"Changed registers: {len(changed)}: {' '.join(changed)}")

    targets = []
    for key in patch.new_registers:
        instance = patch.patched_registers[key]
        if patched.cells[instance] not in ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1"):
            raise SystemExit(f"FAIL: new register {key} is a {patched.cells[instance]}, which no spare flop replaces")
        data = patch.reference(patched.pins[instance]["D"])
        if clock_gate_enables(patched, instance):
            print(f"New register {key}: behind a clock gate, its state is fed back where the gate's enable is low")
            data = patch.hold_where_disabled(key, instance, data)
        targets.append((("new", key), ("whole", data)))
    for key in changed:
        targets.append((("changed", key), patch.rectify(key)))

    inputs, outputs = write_logic(args.logic, patch, targets)

    # The cells of the spare gates, delay cells aside, which the hold step keeps
    cells = sorted({cell for instance, cell in base.cells.items() if is_spare(instance)
                    and cell in library.functions and not base.is_register(instance)
                    and cell not in ("sg13g2_tiehi", "sg13g2_tielo") and not cell.startswith("sg13g2_dlygate")})
    with open(args.cells, "w") as channel:
        channel.write("# Generated by flow/eco_patch.py find: cells of the base's spare gates\n")
        channel.write(" ".join(cells) + "\n")
    print(f"Spare gate cells: {' '.join(cells)}")

    # Each base net that the logic reads, by the net nearest in value order: the assign step picks among
    # equal nets by place
    base_inputs = {}
    for port, (kind, key) in inputs.items():
        if kind == "base":
            base_inputs[port] = {"nets": patch.by_value[key], "patched": patch.reused.get(key)}
        elif kind == "old":
            base_inputs[port] = {"nets": [key], "patched": None, "old": True}
        elif kind == "oldbar":
            base_inputs[port] = {"nets": patch.by_value[key], "patched": None, "old": True}
        else:
            base_inputs[port] = {"register": key}

    registers = {}
    for key in patch.new_registers:
        instance = patch.patched_registers[key]
        pins = patched.pins[instance]
        registers[key] = {
            "clock": clock_root(patched, pins["CLK"]),
            "reset": clear_nets(patch, instance),
        }
    target_entries = []
    for target, output in zip(targets, outputs):
        entry = {"kind": target[0][0], "register": target[0][1], "output": output, "rectified": target[1][0]}
        if entry["kind"] == "changed":
            instance = patch.base_registers[entry["register"]]
            entry["clock"] = clock_root(base, base.pins[instance]["CLK"])
            entry["old"] = base.pins[instance]["D"]
        target_entries.append(entry)

    # The base nets whose arrival times the placement of the spares weighs
    with open(args.nets, "w") as channel:
        names = set()
        for entry in base_inputs.values():
            names.update(entry.get("nets", [])[:400])
        names.update(entry["old"] for entry in target_entries if "old" in entry)
        for name in sorted(names):
            channel.write(odb_name(name, base.escaped.get(name, False)) + "\n")

    state = {
        "inputs": base_inputs,
        "targets": target_entries,
        "registers": registers,
        "changed": changed,
        "new": patch.new_registers,
    }
    with open(args.state, "w") as channel:
        json.dump(state, channel, indent=1)
    print(f"Wrote {args.logic}: {len(inputs)} inputs, {len(outputs)} outputs, {len(patch.gates)} gates before mapping")
    return 0


def clear_nets(patch, instance):
    """Base nets that carry the value of a new register's reset pin."""
    net = patch.patched.pins[instance].get("RESET_B")
    value = patch.patched_sim.value(net)
    if value == MASK:
        return []
    if value not in patch.by_value:
        raise SystemExit(f"FAIL: no base net carries the reset of {instance}")
    return patch.by_value[value]


# Assign: the mapped logic on spare cells, the edits, and the proof

class Spares:
    """Free spare cells of the base by type, with their places."""

    def __init__(self, base, places, avoid=()):
        ties = tie_nets(base)
        unknown = [name for name in avoid if name not in base.cells]
        if unknown:
            raise SystemExit(f"FAIL: spares to avoid that the base lacks: {' '.join(unknown)}")
        self.places = {}
        self.free = {}
        self.groups = {}
        for instance, cell in base.cells.items():
            match = SPARE.match(instance)
            if not match:
                continue
            self.groups[instance] = int(match.group(1))
            self.places[instance] = places[odb_name(instance, base.escaped.get(instance, False))]
            pins = base.pins[instance]
            used = False
            if base.is_register(instance):
                used = pins.get("D") not in ties
                kind = ("flop", clock_root(base, pins["CLK"]))
            else:
                for pin, net in pins.items():
                    direction = base.library.direction(cell, pin)
                    if direction == "input" and net not in ties:
                        used = True
                    if direction == "output" and base.loads.get(net):
                        used = True
                kind = (cell, None)
            if instance in avoid:
                continue
            if not used and cell not in ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp"):
                self.free.setdefault(kind, []).append(instance)
        counts = ", ".join(f"{cell}{'@' + clock if clock else ''} {len(names)}"
                           for (cell, clock), names in sorted(self.free.items()))
        print(f"Free spares: {counts}")

    def take(self, kinds, place):
        """The free spare nearest to a place, of one of the kinds."""
        kinds = kinds if isinstance(kinds, list) else [kinds]
        names = [(name, kind) for kind in kinds for name in self.free.get(kind, [])]
        if not names:
            raise SystemExit(f"FAIL: no free spare of {', '.join(kind[0] + (' on ' + kind[1] if kind[1] else '') for kind in kinds)} is left")
        name, kind = min(names, key=lambda pair: distance(self.places[pair[0]], place))
        self.free[kind].remove(name)
        return name


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def net_places(netlist, places, net):
    found = []
    pins = list(netlist.loads.get(net, []))
    if net in netlist.driver:
        pins.append(netlist.driver[net])
    for instance, _ in pins:
        if instance != "port":
            found.append(places.get(odb_name(instance, netlist.escaped.get(instance, False))))
    return [place for place in found if place is not None]


def apply_edits(base, edits, tie_low="1'b0", tie_high="1'b1"):
    """A copy of the base netlist with the edits, for the proof."""
    result = Netlist.__new__(Netlist)
    result.library = base.library
    result.path = base.path
    result.cells = dict(base.cells)
    result.pins = {instance: dict(pins) for instance, pins in base.pins.items()}
    result.escaped = base.escaped
    result.ports = base.ports
    result.aliases = {}
    for edit in edits:
        verb, instance, pin = edit[:3]
        if verb == "connect":
            result.pins[instance][pin] = edit[3]
        elif verb == "disconnect":
            result.pins[instance].pop(pin, None)
        elif verb == "tie":
            result.pins[instance][pin] = tie_high if edit[3] else tie_low
    result.index()
    return result


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_./]+", text):
        return text
    return "{" + text + "}"


def assign(args):
    library, base, patched, constants = load(args)
    with open(args.state) as channel:
        state = json.load(channel)
    mapped = Netlist(args.logic, library)
    places = read_places(args.base_def)
    periods = dict((word.split("=")[0], float(word.split("=")[1])) for word in args.period)
    if not periods:
        raise SystemExit("FAIL: no clock periods given")
    times = read_times(args.arrivals) if args.arrivals else {}
    for target in state["targets"]:
        if target["kind"] == "changed":
            arrival, slack, _ = times.get(target["old"], (0.0, 10.0, ""))
            target["required"] = arrival + slack
    avoid = []
    if args.avoid:
        with open(args.avoid) as channel:
            avoid = [line.split("#")[0].strip() for line in channel if line.split("#")[0].strip()]
        print(f"Spares avoided: {len(avoid)} ({' '.join(avoid)})")
    spares = Spares(base, places, avoid)
    patched_registers = patched.registers()
    base_registers = base.registers()

    def name_of(instance):
        return odb_name(instance, base.escaped.get(instance, False))

    def place_of(instance):
        return places[name_of(instance)]

    # Terminals of the mapped logic: each base net that it reads may be any of the equal base nets,
    # and each load takes the one nearest to it
    gates = list(mapped.cells)
    registers = list(state["new"])
    register_of_port = {port: entry["register"] for port, entry in state["inputs"].items() if "register" in entry}
    # Equal nets that can take another load within the fanout limit, or all of them where none can
    def with_room(names):
        room = [name for name in names if len(base.loads.get(name, [])) < args.max_fanout]
        return room or names

    base_points = {}
    for port, entry in state["inputs"].items():
        if "nets" in entry:
            base_points[port] = [(point, net) for net in with_room(entry["nets"][:400]) for point in net_places(base, places, net)]
    reset_points = {}
    for register in registers:
        reset_points[register] = [(point, net) for net in with_room(state["registers"][register]["reset"][:400])
                                  for point in net_places(base, places, net)]
    target_of = {target["output"]: target for target in state["targets"]}
    nearest_cache = {}

    def nearest(points_key, points, place):
        key = (points_key, place)
        if key not in nearest_cache:
            nearest_cache[key] = min(((distance(point, place), net) for point, net in points), default=(10 ** 12, None))
        return nearest_cache[key]

    # Each mapped net with its driver and loads
    nets = {}
    for gate in gates:
        cell = mapped.cells[gate]
        for pin, net in mapped.pins[gate].items():
            entry = nets.setdefault(mapped.net(net), {"driver": None, "loads": []})
            if library.direction(cell, pin) == "output":
                entry["driver"] = gate
            else:
                entry["loads"].append(gate)
    for port in mapped.ports:
        net = mapped.net(port)
        entry = nets.setdefault(net, {"driver": None, "loads": []})
        if port in target_of:
            entry["loads"].append(("target", port))
        elif port in register_of_port:
            entry["driver"] = ("register", register_of_port[port])
        else:
            entry["base"] = port
    def location(item, chosen):
        if isinstance(item, tuple):
            if item[0] == "register":
                return spares.places[chosen[item[1]]]
            target = target_of[item[1]]
            if target["kind"] == "new":
                return spares.places[chosen[target["register"]]]
            return place_of(base_registers[target["register"]])
        return spares.places[chosen[item]]

    # A wire costs its length and more for its square, since the spares drive weakly: at the reach
    # its delay grows as fast as its length does
    def wire(length):
        return length + length * length // WIRE_REACH

    # Order of the gates from the inputs, for the path estimate
    driver_of = {net: entry["driver"] for net, entry in nets.items()}
    inputs_of = {gate: [mapped.net(net) for pin, net in mapped.pins[gate].items()
                        if library.direction(mapped.cells[gate], pin) != "output"] for gate in gates}
    output_of = {gate: next(mapped.net(net) for pin, net in mapped.pins[gate].items()
                            if library.direction(mapped.cells[gate], pin) == "output") for gate in gates}
    order = []
    placed = set()
    while len(order) < len(gates):
        for gate in gates:
            if gate not in placed and all(not isinstance(driver_of.get(net), str) or driver_of[net] in placed
                                          for net in inputs_of[gate]):
                order.append(gate)
                placed.add(gate)
    endpoints = [mapped.net(target["output"]) for target in state["targets"]]

    def lengths(chosen):
        found = {}
        for net, entry in nets.items():
            if "base" in entry:
                found[net] = {item: nearest(entry["base"], base_points[entry["base"]], location(item, chosen))[0]
                              for item in entry["loads"]}
            else:
                points = [location(item, chosen) for item in [entry["driver"]] + entry["loads"] if item is not None]
                length = (max(point[0] for point in points) - min(point[0] for point in points)
                          + max(point[1] for point in points) - min(point[1] for point in points)) if len(points) > 1 else 0
                found[net] = {item: length for item in entry["loads"]}
        return found

    # Each endpoint's slack by a simple delay estimate on the base's own arrival times: a gate adds
    # GATE_NS, a wire WIRE_NS for each um, a new register's output starts at the clock's latency, and an
    # endpoint has a period of its own clock, or the core clock's where the two clocks meet.
    def base_loads(chosen):
        """New wire on each base net that the logic reads, in um, by the nearest of the equal nets."""
        added = {}
        for net, entry in nets.items():
            if "base" not in entry:
                continue
            for item in entry["loads"]:
                length, base_net = nearest(entry["base"], base_points[entry["base"]], location(item, chosen))
                added[base_net] = added.get(base_net, 0) + length / 1000
        return added

    def fanout(chosen):
        """New loads on each base net that the logic or the new registers' resets read."""
        count = {}
        for net, entry in nets.items():
            if "base" in entry:
                for item in entry["loads"]:
                    base_net = nearest(entry["base"], base_points[entry["base"]], location(item, chosen))[1]
                    count[base_net] = count.get(base_net, 0) + 1
        for item in registers:
            if reset_points[item]:
                base_net = nearest(("reset", item), reset_points[item], spares.places[chosen[item]])[1]
                count[base_net] = count.get(base_net, 0) + 1
        return count

    def launch(net, item, chosen, added):
        """{clock: arrival in ns} of a base net at one of its loads, slower by the wire that it gains."""
        entry = nets[net]
        length, base_net = nearest(entry["base"], base_points[entry["base"]], location(item, chosen))
        arrival, _, clock = times.get(base_net, (0.0, 0.0, ""))
        return {clock: arrival + WIRE_NS * (added.get(base_net, 0) + length / 1000)}

    def cost(chosen, report=None):
        """Wire of every net, and how far each register input misses its time by the estimate."""
        found = lengths(chosen)
        wire_cost = sum(wire(length) for per_load in found.values() for length in set(per_load.values()))
        for item in registers:
            if reset_points[item]:
                wire_cost += wire(nearest(("reset", item), reset_points[item], spares.places[chosen[item]])[0])
        arrival = {}
        added = base_loads(chosen)

        def at_load(net, item):
            entry = nets[net]
            if "base" in entry:
                return launch(net, item, chosen, added)
            if isinstance(entry["driver"], tuple):
                clock = state["registers"][entry["driver"][1]]["clock"]
                return {clock: LATENCY_NS + CLOCK_TO_OUTPUT_NS + WIRE_NS * found[net].get(item, 0) / 1000}
            return {clock: value + WIRE_NS * found[net].get(item, 0) / 1000
                    for clock, value in arrival.get(net, {}).items()}

        for gate in order:
            merged = {}
            for net in inputs_of[gate]:
                for clock, value in at_load(net, gate).items():
                    merged[clock] = max(merged.get(clock, 0.0), value + GATE_NS)
            arrival[output_of[gate]] = merged
        # The base's own paths through a net that gains wire
        missed = 0.0
        worst = None
        for base_net, count in fanout(chosen).items():
            missed += FANOUT_NS * max(0, len(base.loads.get(base_net, [])) + count - args.max_fanout)
        for base_net, length in added.items():
            if base_net not in times:
                continue
            slack = times[base_net][1]
            missed += max(0.0, SLACK_MARGIN_NS - (slack - WIRE_NS * length)) - max(0.0, SLACK_MARGIN_NS - slack)
        for target in state["targets"]:
            net = mapped.net(target["output"])
            item = ("target", target["output"])
            if target["kind"] == "new":
                capture = state["registers"][target["register"]]["clock"]
            else:
                capture = target["clock"]
            for clock, value in at_load(net, item).items():
                period = periods.get(capture, 0.0) if clock == capture else min(periods.values())
                required = period + LATENCY_NS - SETUP_NS
                if target["kind"] == "changed":
                    required = min(required, target["required"])
                slack = required - value
                if report is not None:
                    report.append((slack, target["register"], clock, capture))
                worst = slack if worst is None else min(worst, slack)
                missed += max(0.0, SLACK_MARGIN_NS - slack)
        return wire_cost + SLACK_WEIGHT * missed, worst

    def options(item):
        """The pools of free spares that can take an item."""
        if item in registers:
            return [("flop", state["registers"][item]["clock"])]
        return [kind for kind in spares.free if kind[0] != "flop"
                and stand_in(mapped.cells[item], kind[0], library) is not None]

    pool_of = {}
    for kind, names in spares.free.items():
        for name in names:
            pool_of[name] = kind

    # A first place for each at the middle of the logic's fixed points, then annealing: an item moves
    # to a free spare of its kind or swaps with another of its kind
    chosen = {}
    anchor = centre([place_of(base_registers[target["register"]]) for target in state["targets"] if target["kind"] == "changed"]
                    + [point for port in base_points for point, _ in base_points[port][:1]]) or (0, 0)
    items = registers + gates
    item_options = {item: options(item) for item in items}
    for item in sorted(items, key=lambda item: len(item_options[item])):
        chosen[item] = spares.take(item_options[item], anchor)
    generator = random.Random(1)
    current, latest = cost(chosen)
    best = (current, dict(chosen), {kind: list(names) for kind, names in spares.free.items()})
    temperature = current / 20
    steps = ANNEAL_STEPS
    cooling = math.exp(math.log(1e-4) / steps)
    for step in range(steps):
        item = generator.choice(items)
        kinds = item_options[item]
        partners = [other for other in items if other != item and pool_of[chosen[other]] in kinds
                    and pool_of[chosen[item]] in item_options[other]]
        free = [name for kind in kinds for name in spares.free.get(kind, [])]
        if not free and not partners:
            continue
        if free and (not partners or generator.random() < 0.5):
            spare = generator.choice(free)
            old = chosen[item]
            chosen[item] = spare
            new, _ = cost(chosen)
            if new <= current or generator.random() < math.exp((current - new) / max(temperature, 1e-9)):
                spares.free[pool_of[spare]].remove(spare)
                spares.free[pool_of[old]].append(old)
                current = new
            else:
                chosen[item] = old
        else:
            other = generator.choice(partners)
            chosen[item], chosen[other] = chosen[other], chosen[item]
            new, _ = cost(chosen)
            if new <= current or generator.random() < math.exp((current - new) / max(temperature, 1e-9)):
                current = new
            else:
                chosen[item], chosen[other] = chosen[other], chosen[item]
        if current < best[0]:
            best = (current, dict(chosen), {kind: list(names) for kind, names in spares.free.items()})
        temperature *= cooling
    chosen = best[1]
    spares.free = best[2]
    estimates = []
    current, latest = cost(chosen, estimates)
    for slack, register, launch_clock, capture in sorted(estimates)[:5]:
        print(f"Estimate: {slack:+.3f} ns at {register}, from {launch_clock or 'an input'} to {capture}")
    print(f"Spares placed: {len(items)} items, worst register input {latest:.3f} ns by the estimate, "
          f"cost {current / 1000:.0f}")

    # The new loads of a base net hang on a spare buffer next to that net where they are far or add
    # much wire, so that the base's own paths through the net see one more pin and not the long wire
    isolated = {}
    buffers = [kind for kind in spares.free if kind[1] is None and re.match(r"sg13g2_buf_\d+$", kind[0])]
    for net, entry in nets.items():
        if "base" not in entry or state["inputs"][entry["base"]].get("old"):
            continue
        by_net = {}
        for item in entry["loads"]:
            length, base_net = nearest(entry["base"], base_points[entry["base"]], location(item, chosen))
            by_net.setdefault(base_net, []).append((item, length))
        for base_net, loads in by_net.items():
            total = sum(length for _, length in loads)
            if max(length for _, length in loads) <= ISOLATE_DISTANCE and total <= ISOLATE_TOTAL:
                continue
            if not any(spares.free.get(kind) for kind in buffers):
                break
            middle = centre([location(item, chosen) for item, _ in loads])
            anchor = min((point for point, name in base_points[entry["base"]] if name == base_net),
                         key=lambda point: distance(point, middle))
            kind = min((kind for kind in buffers if spares.free.get(kind)),
                       key=lambda kind: min(distance(spares.places[name], anchor) for name in spares.free[kind]))
            buffer = spares.take(kind, anchor)
            if distance(spares.places[buffer], anchor) > total * 3 // 4:
                spares.free[kind].append(buffer)
                continue
            isolated[(net, base_net)] = (buffer, base_net, [item for item, _ in loads])
            chosen[f"isolation of {entry['base']}"] = buffer
    if isolated:
        print(f"Far loads on spare buffers: {len(isolated)} base nets")

    # A new net whose loads lie far from its driver gets a spare buffer as a repeater between them,
    # since every spare drives weakly
    repeated = {}
    for net, entry in nets.items():
        if "base" in entry or entry["driver"] is None:
            continue
        start = location(entry["driver"], chosen)
        far = [item for item in entry["loads"] if distance(location(item, chosen), start) > REPEAT_DISTANCE]
        if not far or not any(spares.free.get(kind) for kind in buffers):
            continue
        middle = centre([location(item, chosen) for item in far])
        reach = distance(start, middle)
        step = (start[0] + (middle[0] - start[0]) // 3, start[1] + (middle[1] - start[1]) // 3)
        kind = min((kind for kind in buffers if spares.free.get(kind)),
                   key=lambda kind: min(distance(spares.places[name], step) for name in spares.free[kind]))
        buffer = spares.take(kind, step)
        if distance(start, spares.places[buffer]) + distance(spares.places[buffer], middle) > reach * 5 // 4:
            spares.free[kind].append(buffer)
            continue
        repeated[net] = (buffer, far)
        chosen[f"repeater of {net}"] = buffer
    if repeated:
        print(f"Repeaters on new nets: {len(repeated)}")

    # Nets: a base net nearest to each load, a new register's output, or a new net
    edits = []
    net_names = {}
    for number, (net, (buffer, base_net, far)) in enumerate(isolated.items()):
        pins = library.directions[base.cells[buffer]]
        input_pin = next(pin for pin, direction in pins.items() if direction == "input")
        output_pin = next(pin for pin, direction in pins.items() if direction == "output")
        edits.append(("connect", buffer, input_pin, name_of_net(base, base_net)))
        edits.append(("connect", buffer, output_pin, f"{args.prefix}_b{number}"))
    for net, entry in nets.items():
        if entry["driver"] is not None and isinstance(entry["driver"], tuple):
            spare = chosen[entry["driver"][1]]
            q_net = base.pins[spare].get("Q")
            net_names[net] = name_of_net(base, q_net) if q_net else f"{args.prefix}_q{len(net_names)}"
            if not q_net:
                edits.append(("connect", spare, "Q", net_names[net]))
        elif entry["driver"] is not None:
            net_names[net] = f"{args.prefix}_n{len(net_names)}"
    for number, (net, (buffer, far)) in enumerate(repeated.items()):
        pins = library.directions[base.cells[buffer]]
        input_pin = next(pin for pin, direction in pins.items() if direction == "input")
        output_pin = next(pin for pin, direction in pins.items() if direction == "output")
        edits.append(("connect", buffer, input_pin, net_names[net]))
        edits.append(("connect", buffer, output_pin, f"{args.prefix}_r{number}"))

    def connect(instance, pin, net):
        if net.startswith("1'b"):
            edits.append(("tie", instance, pin, int(net[3])))
        else:
            edits.append(("connect", instance, pin, net))

    def load_net(net, item):
        if net.startswith("1'b"):
            return net
        entry = nets[net]
        for number, (key, (_, _, loads)) in enumerate(isolated.items()):
            if key[0] == net and item in loads:
                return f"{args.prefix}_b{number}"
        if "base" in entry:
            return name_of_net(base, nearest(entry["base"], base_points[entry["base"]], location(item, chosen))[1])
        if net in repeated and item in repeated[net][1]:
            return f"{args.prefix}_r{list(repeated).index(net)}"
        return net_names[net]

    for gate in gates:
        spare = chosen[gate]
        cell = mapped.cells[gate]
        for spare_pin, pin in stand_in(cell, base.cells[spare], library).items():
            if pin in (0, 1):
                driver = base.driver.get(base.pins[spare].get(spare_pin))
                tied = driver is not None and driver[0] != "port" and base.cells[driver[0]] == ("sg13g2_tiehi" if pin else "sg13g2_tielo")
                if not tied:
                    edits.append(("tie", spare, spare_pin, pin))
                continue
            net = mapped.net(mapped.pins[gate][pin])
            if library.direction(cell, pin) == "output":
                connect(spare, spare_pin, net_names[net])
            else:
                connect(spare, spare_pin, load_net(net, gate))
    for target in state["targets"]:
        net = load_net(mapped.net(target["output"]), ("target", target["output"]))
        if target["kind"] == "new":
            connect(chosen[target["register"]], "D", net)
        else:
            connect(base_registers[target["register"]], "D", net)
    for register in registers:
        if reset_points[register]:
            _, net = nearest(("reset", register), reset_points[register], spares.places[chosen[register]])
            edits.append(("connect", chosen[register], "RESET_B", name_of_net(base, net)))

    # Dead logic: cells of the base, spares aside, whose outputs no longer reach anything
    ties = tie_nets(base)
    dead = set()
    while True:
        model = apply_edits(base, [edit_with_netlist_names(base, edit, spares) for edit in edits])
        found = []
        for instance, cell in model.cells.items():
            if instance in dead or is_spare(instance) or model.is_register(instance) or cell not in library.functions:
                continue
            outputs = [net for pin, net in model.pins[instance].items() if library.direction(cell, pin) == "output"]
            was_read = any(base.loads.get(base.pins[instance][pin]) for pin in base.pins[instance]
                           if library.direction(cell, pin) == "output")
            if outputs and was_read and not any(model.loads.get(net) or net in model.ports for net in outputs) \
                    and not all(net in ties for net in outputs):
                found.append(instance)
        if not found:
            break
        for instance in found:
            dead.add(instance)
            cell = model.cells[instance]
            for pin in base.pins[instance]:
                direction = library.direction(cell, pin)
                if direction == "input":
                    edits.append(("tie", instance, pin, 0))
                elif direction == "output":
                    edits.append(("disconnect", instance, pin))
    print(f"Dead cells disconnected: {len(dead)}")

    # Prove each new and changed register against the patched netlist, and compare every register,
    # macro input and output port by simulation
    model = apply_edits(base, [edit_with_netlist_names(base, edit, spares) for edit in edits])
    alias = {chosen[register]: register for register in registers}
    model_sim = Simulator(model, constants, alias)
    patched_sim = Simulator(patched, constants)
    model_registers = {alias.get(instance, register_key(instance)): instance for instance in model.cells if model.is_register(instance)}
    mismatches = []
    for key, instance in patched_registers.items():
        other = model_registers.get(key)
        if other is None or model_sim.load(other) != patched_sim.load(instance) \
                or model_sim.clear(other) != patched_sim.clear(instance):
            mismatches.append(key)
    for instance, pins in patched.pins.items():
        cell = patched.cells[instance]
        if cell in library.functions or cell in library.registers or instance not in model.pins:
            continue
        for pin, net in pins.items():
            if library.direction(cell, pin) == "input" and pin in model.pins[instance]:
                if patched_sim.value(net) != model_sim.value(model.pins[instance][pin]):
                    mismatches.append(f"{instance}/{pin}")
    for port, direction in patched.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and patched_sim.value(patched.net(port)) != model_sim.value(model.net(port)):
            mismatches.append(port)
    print(f"Simulated: {len(patched_registers)} registers, macro inputs and output ports; {len(mismatches)} differ")
    if mismatches:
        print(f"FAIL: {' '.join(mismatches[:20])}")
        return 1

    miter = Miter()
    pairs = []
    model_memo = {}
    patched_memo = {}
    for key in state["new"] + state["changed"]:
        other = model_registers[key]
        instance = patched_registers[key]
        pairs.append((miter.load(model_sim, other, model_memo), miter.load(patched_sim, instance, patched_memo)))
        pairs.append((miter.cone(model_sim, model.pins[other]["RESET_B"], model_memo),
                      miter.cone(patched_sim, patched.pins[instance]["RESET_B"], patched_memo)))
    word = miter.prove_equal(pairs, "of the new and changed registers")
    if word != "unsat":
        print("FAIL: the proof found a difference or did not end")
        return 1

    # Edits and the table of spares
    with open(args.edits, "w") as channel:
        channel.write("# Generated by flow/eco_patch.py assign: netlist edits of the metal-only change\n")
        for edit in edits:
            words = [edit[0], name_of(edit[1]), edit[2]] + ([str(edit[3])] if len(edit) > 3 else [])
            if edit[0] == "tie":
                words[3] = "1" if edit[3] else "0"
            channel.write(" ".join(tcl_word(word) for word in words) + "\n")
    with open(args.report, "w") as channel:
        channel.write(f"{'Spare':<24} {'Cell':<22} {'Use':<40}\n")
        for item, spare in sorted(chosen.items(), key=lambda pair: pair[1]):
            use = f"register {item}" if item in registers else (
                item if item.startswith(("isolation", "repeater")) else f"gate {item} of the mapped logic")
            channel.write(f"{spare:<24} {base.cells[spare]:<22} {use:<40}\n")
        for instance in sorted(dead):
            channel.write(f"{instance:<24} {base.cells[instance]:<22} {'dead, inputs tied':<40}\n")
    print(f"Spares used: {len(chosen)} ({len(registers)} registers, {len(gates)} gates, "
          f"{len(isolated) + len(repeated)} buffers); edits: {len(edits)}")
    print(f"Wrote {args.edits} and {args.report}")
    return 0


def name_of_net(netlist, net):
    return odb_name(net, netlist.escaped.get(net, False))


def edit_with_netlist_names(base, edit, spares):
    """An edit with the netlist's own net names, for the model."""
    if edit[0] != "connect":
        return edit
    net = edit[3]
    plain = re.sub(r"\\(.)", r"\1", net)
    return (edit[0], edit[1], edit[2], plain if plain in base.driver or plain in base.loads else net)


def read_times(path):
    times = {}
    with open(path) as channel:
        for line in channel:
            words = tcl_words(line.strip())
            if len(words) >= 3:
                times[plain_name(words[0])] = (float(words[1] or 0), float(words[2] or 0), words[3] if len(words) > 3 else "")
    return times


def budget(args):
    """Bounds for the mapping: the delay that each path from an input to a register input may take in
    gates, a share of the time that the base's arrival and the capturing clock leave it."""
    with open(args.state) as channel:
        state = json.load(channel)
    times = read_times(args.arrivals)
    periods = dict((word.split("=")[0], float(word.split("=")[1])) for word in args.period)
    sources = {}
    for port, entry in state["inputs"].items():
        if "register" in entry:
            sources[port] = (LATENCY_NS + CLOCK_TO_OUTPUT_NS, state["registers"][entry["register"]]["clock"])
        else:
            arrival, _, clock = max((times.get(net, (0.0, 0.0, "")) for net in entry["nets"][:400]), key=lambda item: item[0])
            sources[port] = (arrival, clock)
    lines = []
    for target in state["targets"]:
        if target["kind"] == "new":
            capture = state["registers"][target["register"]]["clock"]
            old_required = None
        else:
            capture = target["clock"]
            arrival, slack, _ = times.get(target["old"], (0.0, 10.0, ""))
            old_required = arrival + slack
        for port, (arrival, clock) in sorted(sources.items()):
            period = periods.get(capture, 0.0) if clock == capture else min(periods.values())
            required = period + LATENCY_NS - SETUP_NS
            if old_required is not None:
                required = min(required, old_required)
            bound = max(GATE_SHARE * (required - arrival), GATE_NS)
            lines.append(f"set_max_delay {bound:.3f} -from [get_ports {port}] -to [get_ports {target['output']}]")
    with open(args.bounds[0]) as channel:
        own = channel.read()
    with open(args.bounds[1], "w") as channel:
        channel.write("# Generated by flow/eco_patch.py budget: the mapping's bounds and a bound for each path\n")
        channel.write(own.rstrip() + "\n\n")
        channel.write("\n".join(lines) + "\n")
    print(f"Bounds: {len(lines)} paths, the tightest {min(float(line.split()[1]) for line in lines):.3f} ns")
    return 0


if __name__ == "__main__":
    arguments = parse_arguments()
    sys.exit({"find": find, "budget": budget, "assign": assign}[arguments.step](arguments))
