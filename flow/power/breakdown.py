#!/usr/bin/env python3
# Power breakdown of one level

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import candidates
import power_data
from power_data import ReadError, activity_key
from tables import Table, share, wrap

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")


# level under study

class Level:
    def __init__(self, args):
        self.run = pathlib.Path(args.run)
        self.report = power_data.read_report(self.run)
        self.figures = self.report["figures"]
        self.name = self.report.get("top") or self.report.get("name")
        self.period_s = self.figures["period_ns"] * 1e-9
        self.workload_s = self.figures["workload_ns"] * 1e-9
        print(f"Power: {self.name}: reading {self.run}")

        self.instances = power_data.read_instances(self.run / "power" / "instances.tsv")
        self.by_name = {instance.name: instance for instance in self.instances}
        print(f"Power: {self.name}: {len(self.instances)} instances")
        self.activity = power_data.read_activity(self.run / "activity" / "activity.tcl")
        print(f"Power: {self.name}: activity of {len(self.activity)} pins and ports")
        self.groups = power_data.read_groups(self.run / "power" / "clocks.log")
        directions, self.macros = power_data.read_liberty(power_data.liberty_paths(self.run))
        netlist_path = pathlib.Path(args.netlist) if args.netlist else self.run / "layout" / "final.v"
        self.netlist = power_data.Netlist(netlist_path, directions)
        self.netlist_path = netlist_path
        print(f"Power: {self.name}: netlist {netlist_path} with {len(self.netlist.cells)} instances")

        self.partition = None
        self.partition_mw = 0.0
        if args.partition:
            partition_report = power_data.read_report(args.partition)
            self.partition = partition_report.get("top") or partition_report.get("name")
            self.partition_mw = partition_report["figures"]["power_mw"]
            self.partition_run = pathlib.Path(args.partition)
        self.partitions = [instance for instance in self.instances if instance.cell == self.partition]
        if self.partition and not self.partitions:
            raise ReadError(f"{self.run}/power/instances.tsv: no instance of the partition {self.partition}")

        self.check_netlist()
        self.power = {instance.name: instance.total * 1e3 for instance in self.instances}
        for instance in self.partitions:
            self.power[instance.name] += self.partition_mw

    # Compare names, since fill is in the table and not in the netlist.
    def check_netlist(self):
        physical = {instance.name for instance in self.instances
                    if power_data.kind_of(instance.cell) == "fill"}
        missing = [name for name in self.netlist.cells if name not in self.by_name]
        extra = [name for name in self.by_name if name not in self.netlist.cells and name not in physical]
        if missing or extra:
            raise ReadError(f"the netlist and the instance table differ: {len(missing)} instances only in the netlist "
                            f"({', '.join(missing[:3])}), {len(extra)} only in the table ({', '.join(extra[:3])})")

    def rate(self, instance, pin):
        found = self.activity.get(activity_key(instance, pin))
        if found is None:
            raise ReadError(f"{self.run}/activity/activity.tcl: no activity for {instance}/{pin}")
        return found

    def rate_port(self, port):
        found = self.activity.get(port)
        if found is None:
            raise ReadError(f"{self.run}/activity/activity.tcl: no activity for the port {port}")
        return found

    def per_cycle(self, rate):
        return rate * self.period_s


# 1: the sign-off's figures by class

def class_figures(level):
    total = sum(level.power.values())
    parts = {name: sum(getattr(instance, name) for instance in level.instances) * 1e3
             for name in ("internal", "switching", "leakage")}
    classes = collections.Counter()
    for instance in level.instances:
        if instance.cell in level.macros:
            group = "macro"
        else:
            group = level.groups.get(instance.name, "combinational")
        classes[group] += level.power[instance.name]

    table = Table("classes", "Sign-off figures by class", ["class", "power", "share", "recomputed"],
                  {"power": "mW", "share": "%", "recomputed": "mW"})
    figures = level.figures
    checks = [("total", figures["power_mw"], total)]
    checks += [(group, figures[f"{group}_power_mw"], classes[group]) for group in CLASSES]
    checks += [(f"{part} (cells)", figures[f"{part}_power_mw"], parts[part]) for part in ("internal", "switching", "leakage")]
    for row, figure, recomputed in checks:
        table.add(row, figure, share(figure, figures["power_mw"]), recomputed)
        if abs(figure - recomputed) > max(0.005, 1e-4 * abs(figure)):
            hint = ""
            if level.partition:
                hint = f"; is {level.partition_run} the run that the top counted?"
            elif any(instance.cell in level.macros and instance.total == 0 for instance in level.instances):
                hint = "; macros read 0 in the table, so give their level's run with --partition"
            raise ReadError(f"the instance table gives {recomputed:.4f} mW for {row}, and report.json {figure:.4f} mW"
                            + hint)
    table.notes.append("The recomputed column sums the instance table by the sign-off's own groups (GROUP lines of "
                       "power/clocks.log, macros by their Liberty) and must equal report.json within 0.005 mW.")
    if level.partitions:
        table.notes.append(f"Internal, switching and leakage are those of the level's own cells. The {len(level.partitions)} "
                           f"partitions count in the total and in macro at {level.partition_mw:.3f} mW each, the power_mw "
                           f"of {level.partition_run}/report.json.")
    print(f"Power: {level.name}: {total:.3f} mW, classes agree with report.json")
    return table


# 2: rows by kind and by unit

def fanout_units(level, row_of):
    netlist = level.netlist
    memo = {}

    def own_unit(name):
        if row_of[name] is not None:
            return None
        if netlist.cells[name] == level.partition:
            return "(partitions)"
        return power_data.unit_of(name, level.name)

    def transparent(name):
        row = row_of.get(name)
        if row in ("repair buffers", "repair logic", "hold/delay buffers", "port buffers", "tie cells"):
            return True
        cell = netlist.cells[name]
        return row is None and own_unit(name) is None and power_data.kind_of(cell) not in ("flops", "latches",
                                                                                            "clock gates", "memories")

    # Walk each unnamed cell's fan-out to the named cells it feeds, without recursion.
    for start in netlist.cells:
        if start in memo or not transparent(start):
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo and not expanded:
                continue
            loads = [load for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])]
            ports = any(net in netlist.ports for net in netlist.outputs(name))
            if not expanded:
                memo[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load in loads if load not in memo and transparent(load))
                continue
            reached = {"(ports)"} if ports else set()
            for load in loads:
                if transparent(load):
                    reached |= memo.get(load) or set()
                else:
                    unit = own_unit(load) or row_of.get(load)
                    if unit and unit not in power_data.ADDED_ROWS:
                        reached.add(unit)
            memo[name] = frozenset(reached)
    return memo


def cell_rows(level):
    row_of = {instance.name: power_data.added_row(instance.name, instance.cell) for instance in level.instances}
    reach = fanout_units(level, row_of)

    kind_rows = {}
    unit_rows = {}
    for instance in level.instances:
        added = row_of[instance.name]
        if added:
            kind_rows[instance.name] = added
            unit_rows[instance.name] = added
            continue
        kind_rows[instance.name] = power_data.kind_of(instance.cell, level.partition)
        unit = power_data.unit_of(instance.name, level.name)
        if instance.cell == level.partition:
            unit = "partitions"
        elif unit is None:
            reached = reach.get(instance.name) or frozenset()
            units = {item for item in reached if item not in ("(ports)", "(partitions)")}
            if len(units) == 1:
                unit = next(iter(units))
            elif units:
                unit = "logic shared by units"
            else:
                unit = "logic to ports and partitions only" if reached else "logic reaching no register"
        unit_rows[instance.name] = unit
    return row_of, kind_rows, unit_rows


def row_table(level, section, title, first, rows_of, order):
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
    for instance in level.instances:
        row = rows_of[instance.name]
        entry = totals[row]
        entry[0] += 1
        entry[1] += level.power[instance.name]
        entry[2] += instance.internal * 1e3
        entry[3] += instance.switching * 1e3
        entry[4] += instance.leakage * 1e3
        group = "macro" if instance.cell in level.macros else level.groups.get(instance.name, "combinational")
        entry[5][group] += level.power[instance.name]
    table = Table(section, title, [first, "instances", "power", "share", "internal", "switching", "leakage",
                                   "clock", "sequential", "combinational", "macro"],
                  {key: "mW" for key in ("power", "internal", "switching", "leakage", "clock", "sequential",
                                         "combinational", "macro")} | {"share": "%"})
    ordered = order(totals)
    for row in ordered:
        entry = totals[row] if row in totals else [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()]
        table.add(row, entry[0], entry[1], share(entry[1], level.figures["power_mw"]), entry[2], entry[3], entry[4],
                  *(entry[5][group] for group in ("clock", "sequential", "combinational", "macro")))
    count = sum(entry[0] for entry in totals.values())
    power = sum(entry[1] for entry in totals.values())
    table.add("total", count, power, share(power, level.figures["power_mw"]), None, None, None, None, None, None, None)
    if count != len(level.instances) or abs(power - level.figures["power_mw"]) > max(0.005, 1e-4 * power):
        raise ReadError(f"{title}: the rows hold {count} instances and {power:.4f} mW, the level {len(level.instances)} "
                        f"and {level.figures['power_mw']:.4f} mW")
    return table, totals


def kind_table(level, kind_rows):
    synthesis_order = ["flops", "clock gates", "latches", "logic", "repeaters", "delay cells", "memories", "ties",
                       "diodes", "partitions"]

    def order(totals):
        # Show every kind, so that an empty row reads as none found.
        first = [row for row in synthesis_order if row in totals or row != "partitions"]
        return first + power_data.ADDED_ROWS + sorted(set(totals) - set(first) - set(power_data.ADDED_ROWS))

    table, totals = row_table(level, "kinds", "Power by kind of cell", "kind", kind_rows, order)
    table.notes.append("Rows down to partitions are cells of synthesis, by their cell (sg13g2_*df* flops, *lgcp* clock "
                       "gates, dl[hl]* latches, dlygate* delay cells, buf_* repeaters, RM_* memories, tielo/tiehi ties, "
                       "the rest logic). The rows from fill down are cells that the layout added, found by name and cell "
                       "with the first rule that matches:")
    for row, rule, _, _ in power_data.ADDED_RULES:
        table.notes.append(f"  {row}: {rule}.")
    return table


def unit_table(level, unit_rows):
    tail = ["logic shared by units", "logic to ports and partitions only", "logic reaching no register", "partitions"]

    def order(totals):
        added = [row for row in power_data.ADDED_ROWS if row in totals]
        units = sorted((row for row in totals if row not in added and row not in tail), key=lambda row: -totals[row][1])
        return units + [row for row in tail if row in totals] + added

    table, _ = row_table(level, "units", "Power by unit", "unit", unit_rows, order)
    table.notes.append("A cell belongs to the unit that the first part of its instance name gives (u_sym_sweep/..., "
                       "u_line_store/...). A register of the level's own module, named without a path, goes to "
                       f"'{level.name} (own module)'. Logic that synthesis named _N_ goes to the one unit whose "
                       "registers, gates or memories its fan-out reaches through other such logic and the layout's "
                       "buffers, else to 'logic shared by units' or, with no register reached, to the ports and "
                       "partitions or to 'logic reaching no register'. The cells that the layout added keep their rows of the kind "
                       "table.")
    return table


# 3: the top's own share and the partitions

def top_table(level):
    table = Table("top", "The top's own share and the partitions", ["part", "instances", "power", "share", "records"],
                  {"power": "mW", "share": "%"})
    own = sum(instance.total for instance in level.instances) * 1e3
    table.add("own cells of the top", len(level.instances) - len(level.partitions), own,
              share(own, level.figures["power_mw"]), None)
    for instance in level.partitions:
        records = None
        key = activity_key(instance.name, "rec_valid")
        if key in level.activity:
            records = round(level.activity[key][0] / 2 * level.workload_s)
        table.add(f"{instance.name} at {level.partition}'s own run", 1, level.partition_mw,
                  share(level.partition_mw, level.figures["power_mw"]), records)
    table.add("total", len(level.instances), own + level.partition_mw * len(level.partitions),
              share(own + level.partition_mw * len(level.partitions), level.figures["power_mw"]), None)
    table.notes.append(f"Each partition is taken at the power_mw of {level.partition_run}/report.json, which is measured on "
                       "the partition's own activity copy in the workload, so the copies that send fewer records are "
                       "counted at the same power. The records column is half the toggles of each copy's rec_valid "
                       "pin in the top's activity over the workload.")
    return table


# 4: clock gating

def trace_gates(level):
    netlist = level.netlist
    behind = {}
    for name, cell in netlist.cells.items():
        if not power_data.is_clock_gate(cell):
            continue
        flops, latches, buffers, others, nested = [], [], [], [], []
        pending = list(netlist.outputs(name))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                load_cell = netlist.cells[load]
                kind = power_data.kind_of(load_cell)
                if kind == "flops":
                    flops.append(load)
                elif kind == "latches":
                    latches.append(load)
                elif kind == "clock gates" and pin == "CLK":
                    nested.append(load)
                elif kind in ("repeaters", "delay cells") or re.match(r"^sg13g2_inv_", load_cell):
                    buffers.append(load)
                    pending.extend(netlist.outputs(load))
                else:
                    others.append(f"{load}/{pin}")
        behind[name] = {"flops": flops, "latches": latches, "buffers": buffers, "others": others, "nested": nested}
    return behind


def copies_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def gating_tables(level, model):
    behind = trace_gates(level)
    all_flops = [name for name, cell in level.netlist.cells.items() if power_data.is_flop(cell)]
    gated = {flop for entry in behind.values() for flop in entry["flops"]}
    flop_power = sum(level.power[name] for name in all_flops)
    gated_power = sum(level.power[name] for name in gated)

    summary = Table("gating", "Flops behind a clock gate", ["flops", "count", "power", "share of count",
                                                              "share of power"],
                    {"power": "mW", "share of count": "%", "share of power": "%"})
    summary.add("behind a clock gate", len(gated), gated_power, share(len(gated), len(all_flops)),
                share(gated_power, flop_power))
    ungated = [name for name in all_flops if name not in gated]
    ungated_power = sum(level.power[name] for name in ungated)
    summary.add("on a running clock", len(ungated), ungated_power, share(len(ungated), len(all_flops)),
                share(ungated_power, flop_power))
    summary.add("all flops", len(all_flops), flop_power, 100.0, 100.0)
    summary.notes.append("A flop is behind a gate when its clock pin is reached from the gate's GCLK through buffers, "
                         "inverters and delay cells in the netlist. Spare flops count as flops.")
    if model:
        summary.notes.append(f"Flop power fits {model['edge_pj']:.4f} pJ a clock edge and {model['toggle_pj']:.4f} pJ a Q "
                             f"toggle (least squares over {model['count']} flops, r2 {model['r2']:.3f}), the model "
                             "that the savings below use for a flop's clock share.")

    gates = Table("gates", "Clock gates and their enables",
                  ["gate", "copies", "enable duty", "clock duty", "flops", "flop power", "tree power",
                   "gate power", "Q toggles per edge", "least duty"],
                  {"flop power": "mW", "tree power": "mW", "gate power": "mW"})
    per_gate = {}
    for name, entry in behind.items():
        enable = level.rate(name, "GATE")[1]
        clock_in = level.rate(name, "CLK")[0]
        clock_out = level.rate(name, "GCLK")[0]
        edges = clock_out / 2
        flops = entry["flops"]
        toggles = [level.rate(flop, "Q")[0] for flop in flops]
        per_gate[name] = {
            "enable": enable,
            "clock": clock_out / clock_in if clock_in else 0.0,
            "flops": len(flops),
            "flop_mw": sum(level.power[flop] for flop in flops),
            "tree_mw": sum(level.power[buffer] for buffer in entry["buffers"]),
            "gate_mw": level.power[name],
            "per_edge": (sum(toggles) / len(toggles) / edges) if toggles and edges else 0.0,
            "least": max((level.per_cycle(rate) for rate in toggles), default=0.0),
            "edges_per_s": sum(level.rate(flop, "CLK")[0] / 2 for flop in flops),
            "members": flops,
            "latches": entry["latches"],
            "others": entry["others"],
            "nested": entry["nested"],
        }
    grouped = collections.defaultdict(list)
    for name in per_gate:
        grouped[copies_name(name)].append(name)
    for group, names in sorted(grouped.items(), key=lambda item: -sum(per_gate[name]["flop_mw"] + per_gate[name]["tree_mw"]
                                                                       for name in item[1])):
        entries = [per_gate[name] for name in names]
        count = len(entries)
        gates.add(group, count,
                  sum(entry["enable"] for entry in entries) / count,
                  sum(entry["clock"] for entry in entries) / count,
                  sum(entry["flops"] for entry in entries),
                  sum(entry["flop_mw"] for entry in entries),
                  sum(entry["tree_mw"] for entry in entries),
                  sum(entry["gate_mw"] for entry in entries),
                  sum(entry["per_edge"] for entry in entries) / count,
                  max(entry["least"] for entry in entries))
    each_gate = Table("each_gate", "Every clock gate", [gates.columns[0]] + gates.columns[2:], gates.units)
    each_gate.hidden = True
    for name, entry in sorted(per_gate.items()):
        each_gate.add(name, entry["enable"], entry["clock"], entry["flops"], entry["flop_mw"], entry["tree_mw"],
                      entry["gate_mw"], entry["per_edge"], entry["least"])
    gates.notes.append("Copies of one generate loop share a row ([*]): counts and powers are summed, duties are means, "
                       "and the least duty is the largest over the copies. Enable duty is the static probability of "
                       "the GATE pin, clock duty the GCLK toggle rate over the CLK toggle rate. Tree power is that of "
                       "the buffers between the gate and its flops. The least duty is the Q toggle rate per cycle of "
                       "the busiest flop behind the gate, below which no enable can go without losing a change.")
    odd = [f"{name}: {', '.join(entry['others'][:3])}" for name, entry in per_gate.items() if entry["others"]]
    if odd:
        gates.notes.append("Loads on gated clocks that are neither flops nor buffers: " + "; ".join(odd[:5]) + ".")
    nested = [name for name, entry in per_gate.items() if entry["nested"]]
    if nested:
        gates.notes.append(f"Gates behind other gates: {', '.join(nested[:5])}.")

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, "", []])
    for name in ungated:
        unit = power_data.added_row(name, level.netlist.cells[name]) or power_data.unit_of(name, level.name) or "(unnamed)"
        edges = level.rate(name, "CLK")[0] / 2
        toggles = level.per_cycle(level.rate(name, "Q")[0])
        clock = min(model["edge_pj"] * 1e-12 * edges * 1e3, level.power[name]) if model else 0.0
        entry = units[unit]
        entry[0] += 1
        entry[1] += level.power[name]
        entry[2] += clock
        entry[3] = max(entry[3], toggles)
        group = power_data.register_group(name)
        register = registers[group]
        register[0] += 1
        register[1] += level.power[name]
        register[2] += clock
        register[3] = max(register[3], toggles)
        register[4] = "enable in RTL" if "$_DFFE_" in name or "$_SDFFE" in name else register[4] or "none"
        register[5].append(name)
    ungated_table = Table("ungated", "Flops on a running clock, by unit",
                          ["unit", "flops", "power", "clock share", "least duty"], {"power": "mW", "clock share": "mW"})
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][1]):
        ungated_table.add(unit, *entry)
    ungated_table.notes.append("Clock share is the fitted energy a clock edge times the edges each flop receives, at "
                               "most the flop's power. "
                               "Least duty is the Q toggle rate per cycle of the busiest flop in the row.")
    register_table = Table("ungated_registers", "Largest registers on a running clock",
                           ["register", "flops", "power", "clock share", "least duty", "enable"],
                           {"power": "mW", "clock share": "mW"})
    for group, entry in sorted(registers.items(), key=lambda item: -item[1][1])[:25]:
        register_table.add(group, *entry[:5])
    register_table.notes.append(f"The 25 largest of {len(registers)} registers. 'enable in RTL' marks a register that "
                                "synthesis built with a multiplexer on its D input ($_DFFE_ in the name), so the RTL "
                                "already names the condition under which it loads.")
    return [summary, gates, each_gate, ungated_table, register_table], per_gate, registers


def flop_model(level):
    sums = [0.0] * 5
    values = []
    for name, cell in level.netlist.cells.items():
        if not power_data.is_flop(cell):
            continue
        edges = level.rate(name, "CLK")[0] / 2
        toggles = level.rate(name, "Q")[0]
        power = level.power[name] * 1e-3
        values.append((edges, toggles, power))
        sums[0] += edges * edges
        sums[1] += edges * toggles
        sums[2] += toggles * toggles
        sums[3] += edges * power
        sums[4] += toggles * power
    determinant = sums[0] * sums[2] - sums[1] * sums[1]
    if len(values) < 3 or determinant <= 0:
        return None
    edge_j = (sums[3] * sums[2] - sums[4] * sums[1]) / determinant
    toggle_j = (sums[0] * sums[4] - sums[1] * sums[3]) / determinant
    mean = sum(value[2] for value in values) / len(values)
    residual = sum((power - edge_j * edges - toggle_j * toggles) ** 2 for edges, toggles, power in values)
    spread = sum((value[2] - mean) ** 2 for value in values)
    return {"edge_pj": edge_j * 1e12, "toggle_pj": toggle_j * 1e12, "count": len(values),
            "r2": 1 - residual / spread if spread else 0.0}


# 5: memories

def read_table(path, level_name):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = [row for row in csv.DictReader(row for row in handle if not row.startswith("#"))]
    return [row for row in rows if row.get("level") == level_name]


def signal_duty(level, signal):
    instance, _, pin = signal.rpartition(":")
    if not instance:
        return level.rate_port(pin)
    if instance not in level.netlist.cells:
        raise ReadError(f"{signal}: no instance {instance} in the netlist")
    return level.rate(instance, pin)


def memory_table(level, path):
    rows = read_table(path, level.name)
    table = Table("memories", "Memory enables against the reads whose data is used",
                  ["memory port", "power", "enable duty", "write duty", "read duty", "capture duty", "used duty",
                   "unused reads", "used by"], {"power": "mW"})
    found = []
    memories = sorted(name for name, cell in level.netlist.cells.items() if power_data.kind_of(cell) == "memories")
    listed = {row["memory"] for row in rows}
    unlisted = [name for name in memories if name not in listed]
    if unlisted:
        raise ReadError(f"{path}: no row for the memories {', '.join(unlisted)} of {level.name}")
    for row in rows:
        memory = row["memory"]
        if memory not in level.netlist.cells:
            raise ReadError(f"{path}: {memory} is not an instance of {level.name}")
        enable = level.rate(memory, row["enable_pin"])[1]
        write = level.rate(memory, row["write_pin"])[1] if row["write_pin"] else 0.0
        capture = signal_duty(level, row["capture"])[1] if row["capture"] else None
        used = signal_duty(level, row["used"])[1] if row["used"] else None
        reads = max(enable - write, 0.0)
        unused = (capture if capture is not None else reads) - used if used is not None else None
        power = level.power[memory] if row["port"] in ("A", "") else None
        label = f"{memory} {row['port']}".strip()
        table.add(label, power, enable, write, reads, capture, used, unused, row["used_by"])
        found.append({"memory": memory, "port": row["port"], "power": level.power[memory], "enable": enable,
                      "write": write, "reads": reads, "capture": capture, "used": used, "unused": unused,
                      "row": label, "note": row["used_by"], "cell": level.netlist.cells[memory]})
    table.notes.append("Enable duty is the static probability of the port's memory enable pin and write duty that of "
                       "its write enable, which the wrappers only raise with the enable, so read duty is the "
                       "difference. Capture duty is the wrapper's read_pending register, which loads the read data, "
                       "and used duty the signal that the reading unit takes the data with (flow/power/memories.csv "
                       "names each and its source line). Power is the macro's, on the first port's row.")
    for entry, row in zip(found, rows):
        if row["caveat"]:
            table.notes.append(f"{entry['row']}: {row['caveat']}")
    return table, found


# 6: shifting and rotating structures

def structure_table(level, path, model, per_gate):
    rows = read_table(path, level.name)
    table = Table("structures", "Shifting and rotating structures",
                  ["structure", "flops", "power", "clock edges per cycle", "Q toggles per cycle",
                   "Q toggles per edge", "clock share", "gates"], {"power": "mW", "clock share": "mW"})
    gate_of = {flop: gate for gate, entry in per_gate.items() for flop in entry["members"]}
    found = {}
    for row in rows:
        pattern = re.compile(row["pattern"])
        flops = [name for name, cell in level.netlist.cells.items() if power_data.is_flop(cell) and pattern.search(name)]
        if not flops:
            raise ReadError(f"{path}: {row['structure']}: no flop of {level.name} matches {row['pattern']}")
        edges = sum(level.rate(flop, "CLK")[0] / 2 for flop in flops)
        toggles = sum(level.rate(flop, "Q")[0] for flop in flops)
        power = sum(level.power[flop] for flop in flops)
        clock = min(model["edge_pj"] * 1e-12 * edges * 1e3, power) if model else None
        gates = sorted({copies_name(gate_of[flop]) for flop in flops if flop in gate_of}) or ["none"]
        table.add(row["structure"], len(flops), power, level.per_cycle(edges) / len(flops),
                  level.per_cycle(toggles) / len(flops), toggles / edges if edges else 0.0, clock, ", ".join(gates))
        found[row["structure"]] = {"flops": flops, "power": power, "edges": edges, "clock": clock}
    table.notes.append("Rates are means over the structure's flops, per cycle of the level's main clock "
                       f"({level.figures['period_ns']:.3f} ns). Each row's flops are those whose names match its "
                       "pattern in flow/power/structures.csv. Clock share is the fitted energy a clock edge times the "
                       "edges, at most the flops' power.")
    for row in rows:
        table.notes.append(f"{row['structure']}: {row['source']}.")
    return table, found


# 7: energy per record

def record_table(level, valid, ready):
    table = Table("records", "Energy per record", ["figure", "value", "unit"])
    valid_rate, valid_high = level.rate_port(valid)
    ready_high = level.rate_port(ready)[1] if ready else 1.0
    cycles = level.workload_s / level.period_s
    by_level = valid_high * ready_high * cycles
    by_toggles = valid_rate / 2 * level.workload_s
    records_per_s = by_level / level.workload_s
    table.add(f"{valid} high, static probability", valid_high, "")
    if ready:
        table.add(f"{ready} high, static probability", ready_high, "")
    table.add("workload", level.figures["workload_ns"] / 1e3, "us")
    table.add("records from the static probabilities", by_level, "records")
    table.add("records from the toggles", by_toggles, "records")
    bench = re.findall(r"(\d+) records checked", (level.run / "activity" / "run.log").read_text()) \
        if (level.run / "activity" / "run.log").is_file() else []
    if bench:
        table.add("records that the bench checked, whole design", int(bench[-1]), "records")
    table.add("record rate", records_per_s, "records/s")
    table.add("power", level.figures["power_mw"], "mW")
    energy = level.figures["power_mw"] * 1e-3 / records_per_s * 1e9 if records_per_s else None
    table.add("energy per record", energy, "nJ")
    table.notes.append(f"The rate is the fraction of cycles with {valid}" + (f" and {ready}" if ready else "") +
                       " high, taken as independent, times the cycles of the workload, over its length. Each record "
                       f"holds {valid} for one cycle, so half the toggles of {valid} must give the same count, and "
                       "the two differ by more than 2% only when records wait.")
    if by_toggles and abs(by_level - by_toggles) > 0.02 * by_toggles:
        table.notes.append(f"Note that the two counts differ ({by_level:.1f} and {by_toggles:.1f}).")
    return table, int(bench[-1]) if bench else None


# report and CSV

def write_outputs(level, tables, read, unread, out):
    out.mkdir(parents=True, exist_ok=True)
    text_path = out / f"{level.name}.txt"
    csv_path = out / f"{level.name}.csv"
    lines = [f"Power of {level.name} on the workload", "=" * len(f"Power of {level.name} on the workload"), ""]
    lines.append(wrap(f"The sign-off run {level.run} measured {level.figures['power_mw']:.3f} mW over "
                      f"{level.figures['workload_ns'] / 1e3:.1f} us of the workload, at a main clock period of "
                      f"{level.figures['period_ns']:.3f} ns."))
    lines.append("")
    lines.append("Read:")
    lines.extend(f"  {item}" for item in read)
    lines.append("Not read:")
    lines.extend(f"  {item}" for item in unread)
    lines.append("")
    for table in tables:
        if not table.hidden:
            lines.append(table.text())
    text_path.write_text("\n".join(lines))
    with csv_path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "section", "row", "quantity", "value", "unit"])
        for table in tables:
            writer.writerows(table.records(level.name))
    print(f"Power: {level.name}: wrote {text_path} and {csv_path}")


def main():
    parser = argparse.ArgumentParser(description="Power tables of one level from its sign-off run")
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--netlist", help="the level's final netlist (default RUN/layout/final.v)")
    parser.add_argument("--partition", help="the partition's sign-off run folder, for a level that places it")
    parser.add_argument("--partition-csv", help="the partition's CSV from this script, for the top's candidates")
    parser.add_argument("--synth", help="the synthesized netlist, to cross-check the layout's rows")
    parser.add_argument("--memories", default=str(pathlib.Path(__file__).with_name("memories.csv")))
    parser.add_argument("--structures", default=str(pathlib.Path(__file__).with_name("structures.csv")))
    parser.add_argument("--candidates", default=str(pathlib.Path(__file__).with_name("candidates.csv")))
    parser.add_argument("--decisions", help="decisions on earlier candidates, whose taken listed ones are not ranked")
    parser.add_argument("--record-valid", required=True)
    parser.add_argument("--record-ready", default="")
    parser.add_argument("--copies", type=int, default=1, help="copies of this level in the level above")
    parser.add_argument("--least-saving", type=float, default=0.02, help="mW a copy below which a candidate is left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # check the run against its own figures
        level = Level(args)
        level.copies = args.copies
        tables = [class_figures(level)]

        # place every instance in one row of each table
        row_of, kind_rows, unit_rows = cell_rows(level)
        tables.append(kind_table(level, kind_rows))
        tables.append(unit_table(level, unit_rows))
        if args.synth:
            tables.append(synth_check(level, row_of, pathlib.Path(args.synth)))
        print(f"Power: {level.name}: every instance in one row of each table")

        if level.partitions:
            tables.append(top_table(level))

        # trace the gates and fit the flops
        model = flop_model(level)
        gating, per_gate, registers = gating_tables(level, model)
        tables.extend(gating)
        print(f"Power: {level.name}: {len(per_gate)} clock gates traced")

        # read the duties that the tables name
        memories, memory_rows = memory_table(level, args.memories)
        tables.append(memories)
        structures, structure_rows = structure_table(level, args.structures, model, per_gate)
        if structure_rows:
            tables.append(structures)
        records, checked = record_table(level, args.record_valid, args.record_ready)
        tables.append(records)

        # rank the fixes
        found = candidates.Inputs(level=level, model=model, per_gate=per_gate, registers=registers,
                                  memories=memory_rows,
                                  records=f"the {checked} records" if checked else "the workload's records",
                                  table_path=pathlib.Path(args.candidates),
                                  partition_csv=pathlib.Path(args.partition_csv) if args.partition_csv else None,
                                  least_saving=args.least_saving,
                                  taken=taken_titles(args.decisions, level.name))
        tables.extend(candidates.ranked(found))
    except ReadError as error:
        print(f"Power: FAIL {error}")
        return 1

    read = [f"{level.run}/report.json (figures)", f"{level.run}/power/instances.tsv ({len(level.instances)} rows)",
            f"{level.run}/power/clocks.log (the sign-off's sequential and clock groups)",
            f"{level.run}/power/power.tcl (the Liberty files, for pin directions and macros)",
            f"{level.run}/activity/activity.tcl ({len(level.activity)} pins and ports)",
            f"{level.netlist_path} (connections, for gates, fan-out and memories)",
            args.memories, args.structures, args.candidates] + ([args.decisions] if args.decisions else [])
    if level.partition:
        read.append(f"{level.partition_run}/report.json (the partition's power_mw)")
    if args.partition_csv:
        read.append(f"{args.partition_csv} (the partition's candidates)")
    if args.synth:
        read.append(f"{args.synth} (instance names only)")
    unread = ["the DEF and the database (names, cells and connections come from the netlist, which the sign-off "
              "wrote from the same layout)",
              "the parasitics and the timing reports"]
    if level.partitions:
        unread.append("the partitions' own cells, which their own report breaks down")
    if not structure_rows:
        unread.append(f"shifting structures, since flow/power/structures.csv lists none for {level.name}")
    if not args.synth:
        unread.append("the synthesized netlist (no --synth), so the layout's rows rest on names and cells alone")
    write_outputs(level, tables, read, unread, pathlib.Path(args.out))
    print(f"Power: {level.name}: PASS")
    return 0


def taken_titles(path, level_name):
    if not path:
        return set()
    return {row["title"] for row in read_table(path, level_name) if row.get("status") == "taken"}


def synth_check(level, row_of, path):
    names = set(power_data.read_netlist(path)[0])
    table = Table("synthesis", "Rows of the layout against the synthesized netlist", ["check", "instances", "examples"])
    added_in = [name for name, row in row_of.items() if row and row != "fill" and name in names]
    kept_out = [name for name, row in row_of.items() if row is None and name not in names
                and level.netlist.cells.get(name) != level.partition]
    table.add("layout rows that synthesis also has", len(added_in), ", ".join(added_in[:4]))
    table.add("synthesis rows that synthesis does not have", len(kept_out), ", ".join(kept_out[:4]))
    table.notes.append(f"Names compared with {path}. The second row holds cells that the layout renamed or rebuilt "
                       "without one of the layout's prefixes, which the tables count as synthesis's.")
    return table


if __name__ == "__main__":
    sys.exit(main())
