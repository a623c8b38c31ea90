# Ranked candidates for power fixes

import csv
import dataclasses
import pathlib
import re

import power_data
from power_data import ReadError
from tables import Table, wrap

WIDE_GATE_RATIO = 0.25

GATING = "as for every added gate (G below)"

GATING_NEEDS = ("Model: none, because gating changes no record. Equivalence: the new vd_clock_gate instances "
                "stand on both sides and the registers keep their names, so the job and its hints stay as they "
                "are. Mutants: every new enable is a new site in the edited module; a mutant that holds it high "
                "only loads again and is proved and replaced, and one that holds it low must fail a bench run, so "
                "check the draw of that module after the edit. Port check 2: synthesize the sky130 reference from "
                "the new RTL, regenerate the kit port's mapping table with the new gates, and the check must give "
                "{records} of the workload unchanged.")


@dataclasses.dataclass
class Inputs:
    level: object
    model: dict
    per_gate: dict
    registers: dict
    memories: list
    records: str
    table_path: pathlib.Path
    partition_csv: pathlib.Path
    least_saving: float
    taken: set = dataclasses.field(default_factory=set)
    flop_rows: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Candidate:
    title: str
    level: str
    row: str
    saving: float
    copies: int
    arithmetic: str
    kind: str
    needs: str
    bound: str = "estimate"


def clock_share(found, flops):
    level = found.level
    # Cap each fitted share at the flop's own power, which the fit overshoots for idle flops.
    edges = 0.0
    share = 0.0
    for flop in flops:
        flop_edges = level.rate(flop, "CLK")[0] / 2
        edges += flop_edges
        share += min(found.model["edge_pj"] * 1e-12 * flop_edges * 1e3, level.power[flop])
    return share, edges


def tree_share(found, flops):
    chosen = set(flops)
    share = 0.0
    for entry in found.per_gate.values():
        members = entry["members"]
        if members:
            share += entry["tree_mw"] * len(chosen.intersection(members)) / len(members)
    return share


def mean_gate_mw(found):
    powers = [entry["gate_mw"] for entry in found.per_gate.values()]
    return sum(powers) / len(powers) if powers else 0.0


# candidates that the table names

def listed(found, claimed):
    level = found.level
    path = found.table_path
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    gate_mw = mean_gate_mw(found)
    result = []
    for row in rows:
        if row["level"] != level.name:
            continue
        pattern = re.compile(row["flops"])
        matches = {name: pattern.search(name) for name, cell in level.netlist.cells.items() if power_data.is_flop(cell)}
        flops = [name for name, match in matches.items() if match]
        if not flops:
            raise ReadError(f"{path}: {row['title']}: no flop of {level.name} matches {row['flops']}")
        claimed.update(flops)
        units = {power_data.unit_of(name, level.name) or "(unnamed)" for name in flops}
        unit = units.pop() if len(units) == 1 else "several units"
        found.flop_rows.append((row["title"], len(flops), sum(level.power[name] for name in flops), unit))

        # Measure a change that the RTL has made, but do not rank it again.
        if row["title"] in found.taken:
            continue
        kind, _, value = row["target"].partition(":")
        if kind not in ("fraction", "signal"):
            raise ReadError(f"{path}: {row['title']}: target must be fraction:F or signal:INSTANCE:PIN")

        # Split the flops by the signal that sets their duty, which a pattern group can choose.
        parts = {}
        for flop in flops:
            signal = value.format(*matches[flop].groups()) if kind == "signal" else value
            parts.setdefault(signal, []).append(flop)
        terms = []
        total = {"clock": 0.0, "tree": 0.0, "saving": 0.0}
        for signal, members in sorted(parts.items()):
            clock, edges = clock_share(found, members)
            duty = level.per_cycle(edges) / len(members)
            tree = tree_share(found, members) if row["tree"] == "yes" else 0.0
            if kind == "fraction":
                target = duty * float(signal)
            else:
                instance, _, pin = signal.rpartition(":")
                target = level.rate(instance, pin)[1] * float(row["scale"] or 1)
            saving = (clock + tree) * (1 - min(target / duty, 1.0)) if duty else 0.0
            total["clock"] += clock
            total["tree"] += tree
            total["saving"] += saving
            terms.append((signal, len(members), clock, tree, duty, target, saving))
        gates = int(row["new_gates"] or 0)
        saving = total["saving"] - gates * gate_mw
        if kind == "fraction":
            source = f"{float(value):.4g} of the present duty, because {row['target_source']}"
        else:
            scale = float(row["scale"] or 1)
            signal = value if len(parts) == 1 else "the signal named in each term"
            source = (f"the static probability of {signal}" + (f" times {scale:.4g}" if scale != 1 else "") +
                      f", {row['target_source']}")
        flop_count = sum(term[1] for term in terms)
        arithmetic = (f"{flop_count} flops with a clock share of {total['clock']:.3f} mW" +
                      (f" and {total['tree']:.3f} mW of gated tree" if total["tree"] else "") +
                      f"; the target duty is {source}: ")
        arithmetic += " + ".join((f"{signal.rpartition(':')[0]} " if len(terms) > 1 else "") +
                                 f"({clock:.3f} + {tree:.3f}) x (1 - {target:.3f} / {duty:.3f})"
                                 for signal, _, clock, tree, duty, target, _ in terms)
        arithmetic += (f" - {gates} new gates x {gate_mw:.4f}" if gates else "") + f" = {saving:.3f} mW"
        if row["caveat"]:
            arithmetic += f". {row['caveat']}"
        needs = row["needs"].format(records=found.records) if row["needs"] else GATING
        result.append(Candidate(row["title"], level.name, row["row"], saving, 1, arithmetic, row["kind"], needs))
    return result


# candidates found in the rows

def ungated_registers(found, claimed):
    level = found.level
    gate_mw = mean_gate_mw(found)
    by_unit = {}
    for group, entry in found.registers.items():
        count, power, _, least, enable, members = entry
        if any(name in claimed for name in members):
            continue
        unit = power_data.unit_of(members[0], level.name)
        if power_data.added_row(members[0], level.netlist.cells[members[0]]) or unit is None:
            continue
        clock = clock_share(found, members)[0]
        saving = clock * (1 - least) - gate_mw
        if saving <= 0:
            continue
        key = (unit, enable)
        item = by_unit.setdefault(key, [0, 0, 0.0, 0.0, []])
        item[0] += 1
        item[1] += count
        item[2] += clock
        item[3] += saving
        item[4].append((saving, group, clock, least))
    result = []
    for (unit, enable), (registers, flops, clock, saving, parts) in by_unit.items():
        parts.sort(reverse=True)
        largest = "; ".join(f"{group}: {part_clock:.3f} x (1 - {least:.3f}) - {gate_mw:.4f} = {part:.3f}"
                            for part, group, part_clock, least in parts[:3])
        arithmetic = (f"{registers} registers, {flops} flops, clock share {clock:.3f} mW at duty 1. Each gated at the "
                      f"toggle duty of its busiest flop, less one gate ({gate_mw:.4f} mW, the level's mean) each, "
                      f"saves at most {saving:.3f} mW. Largest: {largest}")
        if enable == "enable in RTL":
            title = f"Clock-gate the enabled registers of {unit}"
            row = (f"Flops on a running clock, by unit: {unit}, its registers with an enable in the RTL (Largest "
                   "registers on a running clock)")
        else:
            title = f"Give the always-loading registers of {unit} an enable and a gate"
            row = f"Flops on a running clock, by unit: {unit}"
        needs = GATING
        if enable != "enable in RTL":
            needs = ("each enable must be the condition under which the register's value is used, taken from the "
                     "RTL, and then " + GATING)
        result.append(Candidate(title, level.name, row, saving, 1, arithmetic, "RTL", needs, "at most"))
    return result


def wide_gates(found, claimed):
    result = []
    grouped = {}
    for name, entry in found.per_gate.items():
        if any(flop in claimed for flop in entry["members"]) or not entry["members"]:
            continue
        grouped.setdefault(re.sub(r"\[\d+\]", "[*]", name), []).append((name, entry))
    for group, entries in grouped.items():
        clock = sum(clock_share(found, entry["members"])[0] for _, entry in entries)
        tree = sum(entry["tree_mw"] for _, entry in entries)
        enable = sum(entry["enable"] for _, entry in entries) / len(entries)
        least = max(entry["least"] for _, entry in entries)
        if not enable or least >= WIDE_GATE_RATIO * enable:
            continue
        saving = (clock + tree) * (1 - least / enable)
        arithmetic = (f"{sum(entry['flops'] for _, entry in entries)} flops behind {len(entries)} gate(s), clock share "
                      f"{clock:.3f} mW and tree {tree:.3f} mW at enable duty {enable:.3f}; the busiest flop changes in "
                      f"{least:.3f} of the cycles, so an enable that opens only for a change saves at most "
                      f"({clock:.3f} + {tree:.3f}) x (1 - {least:.3f} / {enable:.3f}) = {saving:.3f} mW")
        result.append(Candidate(f"Narrow the enable of {group}", found.level.name, f"Clock gates and their enables: {group}",
                                saving, 1, arithmetic, "RTL",
                                "the narrower enable must hold the registers in every cycle whose data is not used, "
                                "which the RTL has to show, and then " + GATING, "at most"))
    return result


def memory_reads(found):
    result = []
    for entry in found.memories:
        if entry["unused"] is None or entry["unused"] <= 0.005:
            continue
        enable = entry["enable"]
        saving = entry["power"] * entry["unused"] / enable if enable else 0.0
        arithmetic = (f"{entry['power']:.3f} mW at enable duty {enable:.3f}, of which {entry['unused']:.3f} reads no "
                      f"one uses; with the power taken as proportional to the enable duty: {entry['power']:.3f} x "
                      f"{entry['unused']:.3f} / {enable:.3f} = {saving:.3f} mW")
        result.append(Candidate(f"Read {entry['memory']} port {entry['port']} only for used data", found.level.name,
                                f"Memory enables: {entry['row']}", saving, 1, arithmetic, "RTL",
                                "Model: none. Equivalence: unchanged registers, the memory enable logic changes. "
                                "Mutants: the enable term is a new site; a mutant that reads more is set aside as an "
                                "idle RAM read, one that reads less must fail a bench run. Port check 2: the "
                                f"reference from the new RTL must give {found.records} unchanged."))
    return result


def spare_flops(found):
    level = found.level
    flops = [name for name, cell in level.netlist.cells.items()
             if power_data.is_flop(cell) and power_data.added_row(name, cell) == "spare cells"]
    running = [name for name in flops if level.rate(name, "CLK")[0] > 0]
    if not running:
        return []
    clock, _ = clock_share(found, running)
    power = sum(level.power[name] for name in running)
    arithmetic = (f"{len(running)} spare flops draw {power:.3f} mW on the running clock, {clock:.3f} mW of it the clock "
                  f"share; with their clock pins on a closed gate the clock share goes: {clock:.3f} mW")
    return [Candidate("Stop the clock of the spare flops", level.name, "Power by kind of cell: spare cells", clock, 1,
                      arithmetic, "layout",
                      "No RTL change. The spare stage must tie each spare flop's clock to a gate that is held closed "
                      "(a spare gate with its enable tied low), and a metal-only change that takes a spare flop must "
                      "then also rewire its clock pin to a tree leaf, one more net in every such change.")]


def from_partition(path, copies):
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    with path.open(newline="") as handle:
        every = list(csv.DictReader(handle))
    rows = [row for row in every if row.get("section") == "candidates"]
    counted = [row for row in every if row.get("section") == "candidate_count"]
    fields = {}
    for row in rows:
        fields.setdefault(row["row"], {})[row["quantity"]] = row["value"]
    listed_count = [row["value"] for row in counted if row["row"] == "listed"]
    if not listed_count or int(listed_count[0]) != len(fields):
        raise ReadError(f"{path}: the candidates section holds {len(fields)} candidates, and its count says "
                        f"{listed_count[0] if listed_count else 'nothing'}")
    result = []
    for rank, entry in fields.items():
        missing = [key for key in ("candidate", "made in", "saving", "asked for by", "arithmetic", "change", "needs",
                                   "bound") if key not in entry]
        if missing:
            raise ReadError(f"{path}: candidate {rank} lacks {', '.join(missing)}")
        needs = entry["needs"]
        result.append(Candidate(entry["candidate"], entry["made in"], entry["asked for by"], float(entry["saving"]),
                                copies, entry["arithmetic"], entry["change"], needs, entry["bound"]))
    return result


def ranked(found):
    level = found.level
    if not found.model:
        raise ReadError("too few flops to fit the flop model that the savings use")
    claimed = set()
    items = listed(found, claimed)
    items += ungated_registers(found, claimed)
    items += wide_gates(found, claimed)
    items += memory_reads(found)
    items += spare_flops(found)
    for item in items:
        item.copies = level.copies
    if found.partition_csv:
        items += from_partition(found.partition_csv, len(level.partitions))
    small = [item for item in items if item.saving < found.least_saving]
    flop_table = Table("listed_flops", "Flops that each listed candidate names", ["candidate", "flops", "power", "unit"],
                       {"power": "mW"})
    flop_table.hidden = True
    for title, count, power, unit in found.flop_rows:
        flop_table.add(title, count, power, unit)
    items = sorted((item for item in items if item.saving >= found.least_saving), key=lambda item: -item.saving * item.copies)

    summary = Table("ranking", "Candidate fixes, largest saving first",
                    ["rank", "candidate", "made in", "saving", "bound", "copies", "in all", "change"],
                    {"saving": "mW", "in all": "mW"})
    detail = Table("candidates", "Candidates in detail",
                   ["rank", "candidate", "made in", "saving", "bound", "asked for by", "arithmetic", "change", "needs"],
                   {"saving": "mW"})
    for rank, item in enumerate(items, 1):
        summary.add(str(rank), item.title, item.level, item.saving, item.bound, item.copies, item.saving * item.copies,
                    item.kind)
        detail.add(str(rank), item.title, item.level, item.saving, item.bound, item.row, item.arithmetic, item.kind,
                   item.needs)
    summary.notes.append("Saving is per copy of the level where the change is made, and 'in all' is the saving "
                         "times the copies that this level holds or is placed as. 'at most' marks a bound that "
                         "takes the least duty the data allows. Every figure comes from the rows named in the "
                         "detail below. No change is made.")
    if small:
        summary.notes.append(f"{len(small)} candidates below {found.least_saving} mW a copy are left out.")
    taken = [title for title, *_ in found.flop_rows if title in found.taken]
    if taken:
        summary.notes.append(f"Not ranked again, because the RTL has taken them: {'; '.join(taken)}.")
    detail.text = lambda: detail_text(detail, found.records)
    count = Table("candidate_count", "Candidates listed", ["count", "count"])
    count.hidden = True
    count.add("listed", len(items))
    return [summary, detail, count, flop_table]


def detail_text(table, records):
    def indented(text):
        return "   " + wrap(text, 96).replace("\n", "\n   ")

    lines = [table.title, "-" * len(table.title), ""]
    for rank, values in table.rows:
        title, level, saving, bound, row, arithmetic, kind, needs = values
        lines.append(f"{rank}. {title} ({level}, {kind}, {bound} {saving:.3f} mW)")
        lines.append(indented(f"Asked for by: {row}."))
        lines.append(indented(f"Estimate: {arithmetic}."))
        lines.append(indented(f"Needs: {needs[0].upper()}{needs[1:]}" + ("" if needs.endswith(".") else ".")))
        lines.append("")
    lines.append("G. Every added gate needs the following.")
    lines.append(indented(GATING_NEEDS.format(records=records)))
    return "\n".join(lines) + "\n"
