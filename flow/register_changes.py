#!/usr/bin/env python3
"""Register changes between two gate netlists."""

import argparse
import hashlib
import random
import re
import sys

sys.setrecursionlimit(200000)

WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1
BATCHES = 24


class NetlistError(Exception):
    pass


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise NetlistError("unbalanced braces in Liberty")


def groups(text, keyword):
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\"\)]*?)\"?\s*\)\s*\{" % keyword)
    for match in pattern.finditer(text):
        end = block_end(text, match.end() - 1)
        yield match.group(1), text[match.end():end]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def compile_function(expression):
    """Liberty function as Python code over the dict p of pin values."""
    code = expression.replace(" ", "")
    code = re.sub(r"([A-Za-z_]\w*)'", r"(!\1)", code)
    code = re.sub(r"([A-Za-z_]\w*)", r"p['\1']", code)
    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"(?<![\w'\]])1(?![\w'])", "MASK", code)
    code = re.sub(r"(?<![\w'\]])0(?![\w'])", "0", code)
    pins = set(re.findall(r"p\['(\w+)'\]", code))
    return eval("lambda p: (%s) & MASK" % code, {"MASK": MASK}), pins


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in groups(text, "cell"):
            if name in cells:
                continue
            cell = {"inputs": set(), "outputs": {}, "kind": "logic"}
            for pin, pin_body in list(groups(body, "pin")) + list(groups(body, "bus")):
                base = re.sub(r"\[.*", "", pin)
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    cell["inputs"].add(base)
                elif direction in ("output", "inout"):
                    cell["outputs"][base] = attribute(pin_body, "function")
                if attribute(pin_body, "clock_gate_out_pin") == "true":
                    cell["gate_out"] = base
                if attribute(pin_body, "clock_gate_clock_pin") == "true":
                    cell["gate_clock"] = base
                if attribute(pin_body, "clock_gate_enable_pin") == "true" or \
                        attribute(pin_body, "clock_gate_test_pin") == "true":
                    cell.setdefault("gate_enables", []).append(base)
            for states, ff_body in list(groups(body, "ff")) + list(groups(body, "latch")):
                cell["kind"] = "register"
                cell["states"] = [state.strip() for state in states.split(",")]
                cell["next"] = attribute(ff_body, "next_state") or attribute(ff_body, "data_in")
                cell["clock"] = attribute(ff_body, "clocked_on") or attribute(ff_body, "enable")
                cell["asynchronous"] = [value for value in (attribute(ff_body, "clear"),
                                                            attribute(ff_body, "preset")) if value]
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            if cell["kind"] == "logic" and any(function is None for function in cell["outputs"].values()):
                cell["kind"] = "block"
            cells[name] = cell
    return cells


def read_blackboxes(paths, cells):
    """Port directions of modules that stand in for macros without a Liberty view."""
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//.*", "", handle.read())
        for module, header in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            cell = {"inputs": set(), "outputs": {}, "kind": "block"}
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                for word in words:
                    if word in ("input", "output", "inout"):
                        direction = word
                if words and direction:
                    if direction == "input":
                        cell["inputs"].add(words[-1])
                    else:
                        cell["outputs"][words[-1]] = None
            cells.setdefault(module, cell)


TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][\w$]*|[(){}\[\],.;:]")


def parse_expression(tokens, position, vectors):
    """Bits of a connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, vectors)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[-len(value.lstrip("sS"))].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise NetlistError("constant %s has x or z bits" % token)
        number = int(digits, radix)
        width = int(size) if size else 32
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
        return ["%s[%s]" % (name, tokens[position + 1])], position + 3
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = []
    current = []
    for token in TOKEN.findall(text):
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []

    vectors = {}
    ports = {"input": [], "output": []}
    instances = []
    for tokens in statements:
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            position = 1
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                position = 6
            else:
                high = low = None
            for token in tokens[position:-1]:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                if high is not None:
                    vectors[name] = (high, low)
                if head in ports:
                    if high is None:
                        ports[head].append(name)
                    else:
                        step = -1 if high >= low else 1
                        ports[head].extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
        elif head in ("module", "endmodule") or (head == "endmodule"):
            continue
        elif head == "assign":
            raise NetlistError("%s: assign statements are not read" % path)
        elif len(tokens) > 2 and tokens[2] == "(" or (len(tokens) > 1 and tokens[1] == "("):
            cell = head
            name_index = 1
            instance = tokens[name_index][1:] if tokens[name_index].startswith("\\") else tokens[name_index]
            connections = {}
            position = name_index + 2
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = parse_expression(tokens, position, vectors)
                position += 1
                connections[pin] = bits
                if tokens[position] == ",":
                    position += 1
            if cell not in cells:
                raise NetlistError("%s: cell %s of %s has no Liberty view or stand-in" % (path, cell, instance))
            instances.append((cell, instance, connections))
        else:
            raise NetlistError("%s: statement not read: %s" % (path, " ".join(tokens[:8])))
    return ports, instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        ports, instances = read_netlist(path, cells)
        self.inputs = set(ports["input"])
        self.outputs = ports["output"]
        self.drivers = {}
        self.registers = {}
        for cell_name, instance, connections in instances:
            cell = cells[cell_name]
            for pin, bits in connections.items():
                if pin not in cell["outputs"]:
                    continue
                for index, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    if net in self.drivers:
                        raise NetlistError("%s: net %s has two drivers" % (path, net))
                    self.drivers[net] = (cell_name, instance, connections, bit_pin)
            if cell["kind"] == "register":
                name = register_name(instance)
                if name in self.registers:
                    raise NetlistError("%s: register %s appears twice" % (path, name))
                self.registers[name] = (cell_name, instance, connections)
        self.values = {}
        self.assignment = None

    def source(self, net):
        """Name of what drives a net from outside the logic, or None for a logic cell."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.inputs:
            return net
        if net not in self.drivers:
            raise NetlistError("%s: net %s has no driver" % (self.path, net))
        cell_name, instance, connections, pin = self.drivers[net]
        cell = self.cells[cell_name]
        if cell["kind"] == "register":
            state = cell["outputs"][pin]
            name = register_name(instance)
            return name if state == cell["states"][0] else "%s/%s" % (name, pin)
        if cell["kind"] in ("block", "gate"):
            return "%s/%s" % (instance, pin)
        return None

    def cone(self, net, support, seen):
        if net in seen:
            return
        seen.add(net)
        name = self.source(net)
        if name is not None:
            if not name.startswith("1'b"):
                support.add(name)
            return
        cell_name, instance, connections, pin = self.drivers[net]
        function, pins = self.cells[cell_name]["compiled"][pin]
        for input_pin in pins:
            if input_pin not in connections or not connections[input_pin]:
                raise NetlistError("%s: %s/%s is open" % (self.path, instance, input_pin))
            self.cone(connections[input_pin][0], support, seen)

    def value(self, net, stack=()):
        if net in self.values:
            return self.values[net]
        name = self.source(net)
        if name is not None:
            result = {"1'b0": 0, "1'b1": MASK}.get(name)
            if result is None:
                result = self.assignment(name)
        else:
            cell_name, instance, connections, pin = self.drivers[net]
            if net in stack:
                raise NetlistError("%s: combinational loop through %s" % (self.path, instance))
            function, pins = self.cells[cell_name]["compiled"][pin]
            result = function({input_pin: self.value(connections[input_pin][0], stack + (net,))
                               for input_pin in pins})
        self.values[net] = result
        return result

    def pin_net(self, register, pin):
        cell_name, instance, connections = self.registers[register]
        bits = connections.get(pin)
        if not bits:
            raise NetlistError("%s: %s/%s is open" % (self.path, instance, pin))
        return bits[0]

    def clock(self, register):
        """Clock port of a register, through buffers, and the clock gates on the way."""
        cell = self.cells[self.registers[register][0]]
        net = self.pin_net(register, cell["clock"])
        gates = []
        inverted = False
        while net not in self.inputs:
            if net not in self.drivers:
                raise NetlistError("%s: clock net %s has no driver" % (self.path, net))
            cell_name, instance, connections, pin = self.drivers[net]
            driver = self.cells[cell_name]
            if driver["kind"] == "gate":
                gates.append((instance, [connections[enable][0] for enable in driver["gate_enables"]]))
                net = connections[driver["gate_clock"]][0]
            elif driver["kind"] == "logic" and len(driver["compiled"][pin][1]) == 1:
                input_pin = next(iter(driver["compiled"][pin][1]))
                if driver["outputs"][pin].replace(" ", "").startswith("!"):
                    inverted = not inverted
                net = connections[input_pin][0]
            else:
                return "%s/%s" % (instance, pin), gates
        return ("!" if inverted else "") + net, gates

    def functions(self, register):
        """The nets whose functions make a register's next state: data, asynchronous pins, gate enables."""
        cell = self.cells[self.registers[register][0]]
        nets = {}
        for pin in compile_function(cell["next"])[1]:
            nets["D" if pin == "D" else pin] = self.pin_net(register, pin)
        for expression in cell["asynchronous"]:
            for pin in compile_function(expression)[1]:
                nets["reset" if len(cell["asynchronous"]) == 1 else pin] = self.pin_net(register, pin)
        clock, gates = self.clock(register)
        for number, (instance, enables) in enumerate(gates):
            for index, net in enumerate(enables):
                nets["gate%d.%d" % (number, index)] = net
        return clock, nets


def compile_cells(cells):
    for cell in cells.values():
        cell["compiled"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None:
                cell["compiled"][pin] = compile_function(function)


def assignment(seed, batch):
    """Random values of every source, the same in both netlists, each with its own chance of a one."""
    def value(name):
        digest = hashlib.sha256(("%d/%d/%s" % (seed, batch, name)).encode()).digest()
        generator = random.Random(digest)
        words = [generator.getrandbits(WIDTH) for _ in range(4)]
        choices = (words[0] & words[1] & words[2] & words[3], words[0] & words[1], words[0],
                   words[0] | words[1], words[0] | words[1] | words[2] | words[3])
        return choices[digest[0] % len(choices)]
    return value


def compact(names):
    return " ".join(sorted(names)) if names else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist before the change")
    parser.add_argument("--changed", required=True, help="netlist after the change")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--blackbox", nargs="*", default=[], help="Verilog stand-ins of macros without Liberty")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        read_blackboxes(arguments.blackbox, cells)
        compile_cells(cells)
        print("Reading %s" % arguments.base, flush=True)
        base = Design(arguments.base, cells)
        print("Reading %s" % arguments.changed, flush=True)
        changed = Design(arguments.changed, cells)

        print("Tracing the cones of %d and %d registers" % (len(base.registers), len(changed.registers)), flush=True)
        shape = {}
        for label, design in (("base", base), ("changed", changed)):
            for register in design.registers:
                clock, nets = design.functions(register)
                supports = {}
                for key, net in nets.items():
                    support = set()
                    design.cone(net, support, set())
                    supports[key] = support
                shape.setdefault(register, {})[label] = (clock, nets, supports)

        common = sorted(set(base.registers) & set(changed.registers))
        differences = {}
        restructured = []
        for register in common:
            base_clock, base_nets, base_supports = shape[register]["base"]
            new_clock, new_nets, new_supports = shape[register]["changed"]
            if base_clock != new_clock:
                differences[register] = ["clock"]
            elif set(base_nets) != set(new_nets):
                differences[register] = sorted(set(base_nets) ^ set(new_nets))
            elif base_supports != new_supports:
                restructured.append(register)

        print("Simulating %d batches of %d random inputs" % (BATCHES, WIDTH), flush=True)
        for batch in range(BATCHES):
            for design in (base, changed):
                design.values = {}
                design.assignment = assignment(arguments.seed, batch)
            for register in common:
                if register in differences:
                    continue
                base_nets = shape[register]["base"][1]
                new_nets = shape[register]["changed"][1]
                for key in sorted(base_nets):
                    if base.value(base_nets[key]) != changed.value(new_nets[key]):
                        differences.setdefault(register, []).append(key)
                        break
        restructured = [register for register in restructured if register not in differences]
    except (NetlistError, OSError, KeyError, SyntaxError) as error:
        print("FAIL register changes: %s" % error)
        return 1

    lines = []
    added = sorted(set(changed.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(changed.registers))
    lines.append("Registers: %d before, %d after" % (len(base.registers), len(changed.registers)))
    lines.append("New: %d, removed: %d, changed: %d, unchanged: %d" %
                 (len(added), len(removed), len(differences), len(common) - len(differences)))
    lines.append("Unchanged means the same clock and equal values of every input on %d random inputs, "
                 "with every source free." % (BATCHES * WIDTH))
    lines.append("Unchanged, with their logic built from other sources: %s" % compact(restructured))
    lines.append("")
    rows = []
    for register in added:
        clock, nets, supports = shape[register]["changed"]
        rows.append((register, "new", changed.registers[register], clock, supports, None))
    for register in sorted(differences):
        clock, nets, supports = shape[register]["changed"]
        rows.append((register, "changed (%s)" % ", ".join(differences[register]),
                     changed.registers[register], clock, supports, shape[register]["base"][2]))
    for register in removed:
        clock, nets, supports = shape[register]["base"]
        rows.append((register, "removed", base.registers[register], clock, supports, None))
    for register, status, (cell_name, instance, connections), clock, supports, before in rows:
        lines.append("%s: %s" % (register, status))
        lines.append("  instance  %s (%s)" % (instance, cell_name))
        lines.append("  clock     %s" % clock)
        for key in sorted(supports):
            lines.append("  %-9s %s" % (key, compact(supports[key])))
            if before is not None and before.get(key) != supports[key]:
                lines.append("  %-9s added %s, dropped %s" % ("", compact(supports[key] - before.get(key, set())),
                                                             compact(before.get(key, set()) - supports[key])))
        lines.append("")
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
