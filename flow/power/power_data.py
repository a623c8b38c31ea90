# Readers and cell rows for the power tables

import collections
import json
import math
import pathlib
import re


class ReadError(Exception):
    pass


Instance = collections.namedtuple("Instance", "name cell internal switching leakage total")

REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "period_ns",
                  "workload_ns")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# sign-off report

def read_report(run):
    path = pathlib.Path(run) / "report.json"
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReadError(f"{path}: no figures")
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise ReadError(f"{path}: figures lack {', '.join(missing)}")
    return report


# instance table

def read_instances(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise ReadError(f"{path}: line 1 is not the header {' '.join(INSTANCE_HEADER)}")
    instances = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReadError(f"{path}: line {number} has {len(fields)} fields, not 6: {line[:80]!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise ReadError(f"{path}: line {number} has a power that is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in watts):
            raise ReadError(f"{path}: line {number} has an undefined power")
        if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, watts[3]) + 1e-15:
            raise ReadError(f"{path}: line {number}: total_w is not internal + switching + leakage")
        if fields[0] in seen:
            raise ReadError(f"{path}: line {number}: instance {fields[0]} appears twice")
        seen.add(fields[0])
        instances.append(Instance(fields[0], fields[1], *watts))
    if not instances:
        raise ReadError(f"{path}: no instances")
    return instances


# activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def activity_key(instance, pin=None):
    key = instance.replace("/", ".")
    return f"{key}.{pin}" if pin else key


def read_activity(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    activity = {}
    tail = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            if tail:
                raise ReadError(f"{path}: line {tail[0]}: unparsed line {tail[1][:80]!r}")
            try:
                rate, probability = float(match[2]), float(match[3])
            except ValueError:
                raise ReadError(f"{path}: line {number}: unparsed values {line[:80]!r}")
            activity[match[1].replace("\\", "")] = (rate, probability)
        elif line.startswith("set ") or not activity:
            raise ReadError(f"{path}: line {number}: unparsed line {line[:80]!r}")
        elif not tail:
            tail = (number, line)
    if not activity:
        raise ReadError(f"{path}: no activity")
    return activity


# sign-off's groups

def read_groups(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    groups = {}
    # Read in the sign-off's order, so that a clock line overrides a sequential one for the same cell.
    found = re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M)
    if not found:
        raise ReadError(f"{path}: no GROUP lines")
    for group, name in found:
        groups[name] = group
    return groups


# Liberty

def liberty_paths(run):
    path = pathlib.Path(run) / "power" / "power.tcl"
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise ReadError(f"{path}: no list of Liberty files")
    return [pathlib.Path(item) for item in re.findall(r'"([^"]+)"', match[1])]


def read_liberty(paths):
    directions = {}
    macros = set()
    for path in paths:
        if not path.is_file():
            raise ReadError(f"{path}: missing")
        cell = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match[1]
                directions.setdefault(cell, {})
                if path.parent.name == "power":
                    macros.add(cell)
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and cell:
                pin = re.sub(r"\[\d+\]$", "", match[1])
            match = re.search(r'\bdirection\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match[1])
    return directions, macros


# netlist

NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    text = path.read_text()
    cells = {}
    pins = {}
    for match in NETLIST_INSTANCE.finditer(text):
        cell, name = match[1], plain(match[2])
        if cell == "module":
            continue
        connected = {}
        for pin in NETLIST_PIN.finditer(match[3]):
            expression = pin[2].strip()
            if expression.startswith("{"):
                nets = [plain(item) for item in expression[1:-1].split(",")]
            else:
                nets = [plain(expression)] if expression else []
            connected[pin[1]] = [net for net in nets if net and "'" not in net]
        cells[name] = cell
        pins[name] = connected
    if not cells:
        raise ReadError(f"{path}: no instances")
    ports = {plain(name): direction for direction, name in
             re.findall(r"^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)}
    return cells, pins, ports


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.pins, self.ports = read_netlist(path)
        unknown = sorted({cell for cell in self.cells.values() if cell not in directions})
        if unknown:
            raise ReadError(f"{path}: no Liberty for {', '.join(unknown[:5])}")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, connected in self.pins.items():
            cell_pins = directions[self.cells[name]]
            for pin, nets in connected.items():
                for net in nets:
                    if cell_pins.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.directions = directions

    def outputs(self, name):
        cell_pins = self.directions[self.cells[name]]
        return [net for pin, nets in self.pins[name].items() if cell_pins.get(pin) == "output" for net in nets]


# kinds of cell

SYNTHESIS_NAME = re.compile(r"^_\d+_$")

CELL_KINDS = [
    ("fill", r"_(fill|decap)"),
    ("diodes", r"antenna"),
    ("ties", r"_tie(lo|hi)$"),
    ("clock gates", r"^sg13g2_s?lgcp_"),
    ("flops", r"^sg13g2_s?df"),
    ("latches", r"^sg13g2_dl[hl]"),
    ("delay cells", r"^sg13g2_dlygate"),
    ("repeaters", r"^sg13g2_buf_"),
    ("memories", r"^RM_"),
]


def kind_of(cell, partition=None):
    if partition and cell == partition:
        return "partitions"
    for kind, pattern in CELL_KINDS:
        if re.search(pattern, cell):
            return kind
    return "logic"


# Each rule is (row, rule as stated in the report, name pattern, cell pattern); the first match wins.
ADDED_RULES = [
    ("fill", "FILLER_* or a fill or decap cell", r"^FILLER_", r"_(fill|decap)"),
    ("spare cells", "spare_g*, every cell of a spare group", r"^spare_g\d+_", None),
    ("scan lockup latches", "scan_lockup_*, the latch and its tie", r"^scan_lockup_", None),
    ("antenna diodes", "an antenna cell (port_diode_*, engine_diode_*, eco_diode_*, ANTENNA_*)", None, r"antenna"),
    ("tie cells", "a tie cell not named _N_ (ties split per load, named after the load)", None, r"_tie(lo|hi)$"),
    ("clock tree buffers", "clkbuf_*, clkmacro_*, clkfar_*, clkload*, and the balance delays *_clk_delay_*",
     r"^(clkbuf_|clkmacro_|clkfar_|clkload)|_clk_delay_\d", None),
    ("hold/delay buffers", "hold*, eco_hold*", r"^(eco_)?hold\d", None),
    ("port buffers", "input*, output*, port_buffer_*", r"^(input|output)\d+$|^port_buffer_", None),
    ("repair buffers", "rebuffer*, fanout*, load_slew*, max_cap*, max_length*, split*, wire*, eco_pin*, eco_read*, "
     "eco_drive*, eco_twin*", r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d|^eco_(pin|read|drive|twin)",
     None),
    ("repair logic", "remap*, gates that timing repair put in place of synthesis logic", r"^remap\d", None),
]

ADDED_ROWS = [rule[0] for rule in ADDED_RULES]


def added_row(name, cell):
    for row, _, name_pattern, cell_pattern in ADDED_RULES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        if row == "tie cells" and SYNTHESIS_NAME.match(name):
            continue
        return row
    return None


def unit_of(name, level):
    if "/" in name:
        return name.split("/", 1)[0]
    if SYNTHESIS_NAME.match(name):
        return None
    return f"{level} (own module)"


def is_flop(cell):
    return kind_of(cell) == "flops"


def is_clock_gate(cell):
    return kind_of(cell) == "clock gates"


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", base)
