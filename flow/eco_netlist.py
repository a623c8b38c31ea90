"""Gate netlists of a metal-only change."""

import os
import random
import re
import subprocess
import sys
import tempfile

sys.setrecursionlimit(200000)

BLOCK = 4096
BLOCKS = 16
MASK = (1 << (BLOCK * BLOCKS)) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    """Name of a register without the suffix that synthesis gives its cell."""
    return REGISTER_SUFFIX.sub("", name)


def odb_name(name, escaped):
    """Name of an object in the layout database: escaped identifiers keep their dividers and brackets
    behind a backslash."""
    if not escaped:
        return name
    return re.sub(r"([/\[\]\\])", r"\\\1", name)


def plain_name(name):
    """A name of the layout database as the netlist writes it, without the escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def tcl_words(line):
    """Words of a line written by Tcl's list command: braced or plain."""
    words = []
    position = 0
    while position < len(line):
        if line[position] == " ":
            position += 1
        elif line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(line[position:end])
            position = end
    return words


# Cell views

def parse_expression(text):
    """Liberty function as a nested tuple: ("not", x), ("and", x, y), ("or", ..), ("xor", ..), ("pin", name),
    ("const", 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = alternatives()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    return alternatives()


class Library:
    """Pin directions from LEF, and functions, registers and latches from Liberty."""

    def __init__(self, lefs, libs):
        self.directions = {}
        self.functions = {}
        self.registers = {}
        self.latches = set()
        self.clock_gates = set()
        self.parsed = {}
        for path in lefs:
            self.read_lef(path)
        for path in libs:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def read_liberty(self, path):
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if not brace:
                    break
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and "timing" not in pin.group(2).split("function")[0][-20:]:
                    functions[pin.group(1)] = function.group(1)
            register = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if register:
                fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]+)\"", register.group(3)))
                self.registers[name] = {
                    "state": register.group(1),
                    "inverse": register.group(2),
                    "next": parse_expression(fields["next_state"]),
                    "clock": fields.get("clocked_on"),
                    "clear": parse_expression(fields["clear"]) if "clear" in fields else None,
                    "preset": parse_expression(fields["preset"]) if "preset" in fields else None,
                }
            if re.search(r"\blatch\s*\(", body):
                self.latches.add(name)
            if "clock_gating_integrated_cell" in body or "statetable" in body:
                self.clock_gates.add(name)
            if functions and name not in self.functions:
                self.functions[name] = functions

    def direction(self, cell, pin):
        pins = self.directions.get(cell, {})
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        for name, direction in pins.items():
            if re.sub(r"\[\d+\]$", "", name) == base:
                return direction
        return None

    def expression(self, cell, pin):
        key = (cell, pin)
        if key not in self.parsed:
            self.parsed[key] = parse_expression(self.functions[cell][pin])
        return self.parsed[key]


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=]|\S")


class Netlist:
    """Flat gate netlist: instances with their pin nets, ports, and each net's driver and loads."""

    def __init__(self, path, library):
        self.library = library
        self.path = path
        self.cells = {}
        self.pins = {}
        self.escaped = {}
        self.ports = {}
        self.aliases = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as channel:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", channel.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}

        def name_of(token):
            if token.startswith("\\"):
                self.escaped[token[1:]] = True
                return token[1:]
            return token

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                parts = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    parts.extend(expression())
                position += 1
                return parts
            position += 1
            if re.match(r"\d+'[bB]", token):
                bits = token.split("'")[1][1:].replace("_", "")
                return [f"1'b{bit}" for bit in bits]
            name = name_of(token)
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                position += 3
                return [f"{name}[{index}]"]
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                position += 1
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(name_of(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if span:
                        widths[name] = span
                    if token != "wire":
                        bits = [name] if not span else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
                continue
            if token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell = token
            instance = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                nets = [] if tokens[position] == ")" else expression()
                position += 1
                if len(nets) == 1 and not (self.library.direction(cell, pin) is None
                                           and self.library.direction(cell, f"{pin}[0]") is not None):
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position += 2
            self.cells[instance] = cell
            self.pins[instance] = pins

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("port", port)
            else:
                self.loads.setdefault(self.net(port), []).append(("port", port))
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                direction = self.library.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_register(self, instance):
        return self.cells[instance] in self.library.registers

    def registers(self):
        return {register_key(name): name for name in self.cells if self.is_register(name)}


# Simulation by words of random bits, the same for each leaf in every netlist

def random_word(key, seed="vdet"):
    """Random bits of a leaf. The patterns come in blocks, and in each block every leaf is 1 with its own
    probability, from 1/16 to 15/16, so that wide decodes such as an address compare are also met."""
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for _ in range(BLOCKS):
        bits = generator.getrandbits(BLOCK)
        depth = generator.choice((0, 0, 1, 1, 2, 3, -1, -1, -2, -3))
        for _ in range(abs(depth)):
            other = generator.getrandbits(BLOCK)
            bits = bits & other if depth > 0 else bits | other
        value = (value << BLOCK) | bits
    return value


def evaluate(expression, values):
    kind = expression[0]
    if kind == "pin":
        return values(expression[1])
    if kind == "const":
        return MASK if expression[1] else 0
    if kind == "not":
        return ~evaluate(expression[1], values) & MASK
    left = evaluate(expression[1], values)
    right = evaluate(expression[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Simulator:
    """Values of nets over random leaves. A leaf is a register's state (by its key), an input port, a macro
    output or an undriven net; constants hold the test controls in functional mode."""

    def __init__(self, netlist, constants, register_names=None):
        self.netlist = netlist
        self.constants = constants
        self.register_names = register_names or {}
        self.values = {}
        self.functions = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("1'b"):
            return ("const", int(net[3]))
        if driver is None:
            return ("leaf", f"undriven:{net}")
        instance, pin = driver
        if instance == "port":
            if pin in self.constants:
                return ("const", self.constants[pin])
            return ("leaf", f"port:{pin}")
        cell = self.netlist.cells[instance]
        library = self.netlist.library
        if cell in library.registers:
            key = self.register_names.get(instance, register_key(instance))
            inverse = library.functions.get(cell, {}).get(pin) == library.registers[cell]["inverse"]
            return ("register", f"register:{key}", inverse)
        if cell in library.latches or cell in library.clock_gates or cell not in library.functions:
            return ("leaf", f"macro:{instance}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if leaf[1] else 0
            elif leaf[0] == "leaf":
                result = random_word(leaf[1])
            else:
                result = random_word(leaf[1])
                if leaf[2]:
                    result = ~result & MASK
        else:
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.cells[instance]
            expression = self.netlist.library.expression(cell, pin)
            pins = self.netlist.pins[instance]
            result = evaluate(expression, lambda name: self.value(pins[name]) if name in pins else 0)
        self.values[net] = result
        return result

    def next_state(self, instance):
        """The register's next state in functional mode, as a word."""
        cell = self.netlist.cells[instance]
        pins = self.netlist.pins[instance]
        expression = self.netlist.library.registers[cell]["next"]
        return evaluate(expression, lambda name: self.value(pins[name]) if name in pins else 0)

    def load_enable(self, instance):
        """The register's load condition in functional mode, as a word: the enables of the clock gates on its
        clock path ANDed, or all ones where no gate lies on it."""
        result = MASK
        for enables in clock_gate_enables(self.netlist, instance):
            enable = 0
            for net in enables:
                enable |= self.value(net)
            result &= enable
        return result

    def load(self, instance):
        """The register's state after a clock edge: its next state where its gates load it, its own state
        elsewhere."""
        enable = self.load_enable(instance)
        state = random_word(f"register:{self.register_names.get(instance, register_key(instance))}")
        return (enable & self.next_state(instance)) | (~enable & state & MASK)

    def clear(self, instance):
        cell = self.netlist.cells[instance]
        pins = self.netlist.pins[instance]
        expression = self.netlist.library.registers[cell]["clear"]
        if expression is None:
            return 0
        return evaluate(expression, lambda name: self.value(pins[name]) if name in pins else 0)


def clock_root(netlist, net, limit=200):
    """The port or macro pin at the root of a clock net, through buffers, inverters and clock gates."""
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return pin
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if cell in netlist.library.clock_gates:
            net = pins.get("CLK")
            continue
        inputs = [name for name in pins if netlist.library.direction(cell, name) == "input"]
        if len(inputs) != 1:
            return f"{instance}/{pin}"
        net = pins[inputs[0]]
    return None


def clock_gate_enables(netlist, instance, limit=200):
    """The enable nets of each clock gate between a register's clock pin and its root, nearest first.
    A gate passes the clock while any of its inputs other than CLK is high."""
    library = netlist.library
    clock = library.registers[netlist.cells[instance]]["clock"]
    pin = re.sub(r"[^A-Za-z0-9_]", "", clock or "CLK")
    net = netlist.pins[instance].get(pin)
    found = []
    for _ in range(limit):
        driver = netlist.driver.get(net) if net is not None else None
        if driver is None or driver[0] == "port":
            return found
        cell = netlist.cells[driver[0]]
        pins = netlist.pins[driver[0]]
        inputs = [name for name in pins if library.direction(cell, name) == "input"]
        if cell in library.clock_gates:
            found.append([pins[name] for name in inputs if name != "CLK"])
            net = pins.get("CLK")
        elif len(inputs) == 1 and cell in library.functions and cell not in library.registers:
            net = pins[inputs[0]]
        else:
            return found
    raise ValueError(f"the clock path of {instance} does not end within {limit} cells")


# Proofs by a SAT miter in DIMACS form, solved by z3

class Miter:
    """Conjunctive normal form of the cones of nets in one or more netlists, over shared leaves."""

    def __init__(self):
        self.clauses = []
        self.count = 0
        self.leaves = {}
        self.true = self.variable()
        self.clauses.append([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def gate(self, kind, inputs):
        output = self.variable()
        if kind == "and":
            for literal in inputs:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in inputs])
        elif kind == "or":
            for literal in inputs:
                self.clauses.append([output, -literal])
            self.clauses.append([-output] + list(inputs))
        else:
            left, right = inputs
            self.clauses += [[-output, left, right], [-output, -left, -right],
                             [output, -left, right], [output, left, -right]]
        return output

    def expression(self, expression, literal_of):
        kind = expression[0]
        if kind == "pin":
            return literal_of(expression[1])
        if kind == "const":
            return self.true if expression[1] else -self.true
        if kind == "not":
            return -self.expression(expression[1], literal_of)
        return self.gate(kind, [self.expression(expression[1], literal_of), self.expression(expression[2], literal_of)])

    def cone(self, simulator, net, memo):
        """Literal of a net, its cone encoded once for each netlist."""
        if net in memo:
            return memo[net]
        leaf = simulator.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                literal = self.true if leaf[1] else -self.true
            else:
                if leaf[1] not in self.leaves:
                    self.leaves[leaf[1]] = self.variable()
                literal = self.leaves[leaf[1]]
                if leaf[0] == "register" and leaf[2]:
                    literal = -literal
        else:
            instance, pin = simulator.netlist.driver[net]
            cell = simulator.netlist.cells[instance]
            pins = simulator.netlist.pins[instance]
            literal = self.expression(simulator.netlist.library.expression(cell, pin),
                                      lambda name: self.cone(simulator, pins[name], memo) if name in pins else -self.true)
        memo[net] = literal
        return literal

    def next_state(self, simulator, instance, memo):
        cell = simulator.netlist.cells[instance]
        pins = simulator.netlist.pins[instance]
        expression = simulator.netlist.library.registers[cell]["next"]
        return self.expression(expression, lambda name: self.cone(simulator, pins[name], memo) if name in pins else -self.true)

    def load(self, simulator, instance, memo):
        """Literal of the register's state after a clock edge, as Simulator.load."""
        enable = self.true
        for enables in clock_gate_enables(simulator.netlist, instance):
            any_enable = -self.true
            for net in enables:
                any_enable = self.gate("or", [any_enable, self.cone(simulator, net, memo)])
            enable = self.gate("and", [enable, any_enable])
        key = f"register:{simulator.register_names.get(instance, register_key(instance))}"
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        loaded = self.gate("and", [enable, self.next_state(simulator, instance, memo)])
        held = self.gate("and", [-enable, self.leaves[key]])
        return self.gate("or", [loaded, held])

    def prove_equal(self, pairs, label):
        """Whether every pair of literals is equal for all leaf values. Returns the solver's word."""
        differences = [self.gate("xor", [left, right]) for left, right in pairs]
        clauses = self.clauses + [differences]
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as channel:
            channel.write(f"p cnf {self.count} {len(clauses)}\n")
            for clause in clauses:
                channel.write(" ".join(map(str, clause)) + " 0\n")
            path = channel.name
        try:
            result = subprocess.run(["z3", "-dimacs", path], capture_output=True, text=True, timeout=600)
        finally:
            os.unlink(path)
        status = re.search(r"^s (UNSATISFIABLE|SATISFIABLE|UNKNOWN)", result.stdout, re.M)
        word = {"UNSATISFIABLE": "unsat", "SATISFIABLE": "sat"}.get(status.group(1), "unknown") if status else "error"
        print(f"Proof {label}: {len(pairs)} pairs, {self.count} variables, {len(clauses)} clauses: {word}")
        return word
