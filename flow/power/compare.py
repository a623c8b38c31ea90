#!/usr/bin/env python3
# Power tables against the baseline

import argparse
import csv
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from power_data import ReadError
from tables import Table, wrap

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
STATUSES = ("taken", "partly", "left")
STRUCTURE_ROW = "Shifting and rotating structures: "
TREE_ROW = "clock tree buffers"


# tables of one level

class Records:
    def __init__(self, paths, level):
        self.level = level
        self.values = {}
        self.order = {}
        for path in paths:
            path = pathlib.Path(path)
            if not path.is_file():
                raise ReadError(f"{path}: missing")
            with path.open(newline="") as handle:
                rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
            if not rows or set(rows[0]) != {"level", "section", "row", "quantity", "value", "unit"}:
                raise ReadError(f"{path}: not a power table (level, section, row, quantity, value, unit)")
            for row in rows:
                if row["level"] != level:
                    raise ReadError(f"{path}: a row of {row['level']} in the tables of {level}")
                self.values[(row["section"], row["row"], row["quantity"])] = row["value"]
                self.order.setdefault(row["section"], [])
                if row["row"] not in self.order[row["section"]]:
                    self.order[row["section"]].append(row["row"])
        self.name = " and ".join(shown(path) for path in paths)

    def text(self, section, row, quantity):
        key = (section, row, quantity)
        if key not in self.values:
            raise ReadError(f"{self.name}: no {quantity} of '{row}' in section {section}")
        return self.values[key]

    def number(self, section, row, quantity):
        text = self.text(section, row, quantity)
        try:
            return float(text)
        except ValueError:
            raise ReadError(f"{self.name}: {quantity} of '{row}' in section {section} is not a number: {text!r}")

    def get(self, section, row, quantity, default=0.0):
        if (section, row, quantity) not in self.values:
            return default
        return self.number(section, row, quantity)

    def rows(self, section):
        if section not in self.order:
            raise ReadError(f"{self.name}: no section {section}")
        return self.order[section]


def shown(path):
    path = os.path.abspath(path)
    inside = os.path.relpath(path)
    return path if inside.startswith("..") else inside


# Check that each table adds up before it is compared.
def check_sums(records):
    total = records.number("classes", "total", "power")
    classes = sum(records.number("classes", name, "power") for name in CLASSES)
    if abs(classes - total) > 0.005:
        raise ReadError(f"{records.name}: the classes add up to {classes:.4f} mW, the total is {total:.4f} mW")
    for section in ("kinds", "units"):
        rows = [row for row in records.rows(section) if row != "total"]
        summed = sum(records.number(section, row, "power") for row in rows)
        if abs(summed - total) > 0.005:
            raise ReadError(f"{records.name}: the {section} rows add up to {summed:.4f} mW, the total is "
                            f"{total:.4f} mW")


# decisions and candidates

def read_csv(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    with path.open(newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def ranking(records):
    found = {}
    for rank in records.rows("ranking"):
        found[rank] = {"title": records.text("ranking", rank, "candidate"),
                       "level": records.text("ranking", rank, "made in"),
                       "saving": records.number("ranking", rank, "saving"),
                       "bound": records.text("ranking", rank, "bound"),
                       "copies": int(records.number("ranking", rank, "copies"))}
    return found


def read_decisions(path, before):
    decisions = {}
    for number, row in enumerate(read_csv(path), 1):
        level, rank = row.get("level"), row.get("rank")
        if level not in before:
            continue
        candidates = ranking(before[level])
        if rank not in candidates:
            raise ReadError(f"{path}: decision {number}: power-r1 has no candidate {rank} at {level}")
        if candidates[rank]["title"] != row["title"]:
            raise ReadError(f"{path}: decision {number}: candidate {rank} at {level} is "
                            f"'{candidates[rank]['title']}', not '{row['title']}'")
        if candidates[rank]["level"] != level:
            raise ReadError(f"{path}: decision {number}: candidate {rank} at {level} is made in "
                            f"{candidates[rank]['level']}, so decide it in that level's table")
        if row["status"] not in STATUSES:
            raise ReadError(f"{path}: decision {number}: status '{row['status']}' is not one of {', '.join(STATUSES)}")
        if row["status"] == "left" and not row["note"].strip():
            raise ReadError(f"{path}: decision {number}: candidate {rank} at {level} is left without a reason")
        if (level, rank) in decisions:
            raise ReadError(f"{path}: decision {number}: candidate {rank} at {level} is decided twice")
        decisions[(level, rank)] = row
    return decisions


def structure_units(path):
    units = {}
    for row in read_csv(path):
        match = re.match(r"\^(u_\w+)/", row["pattern"])
        units[row["structure"]] = match[1] if match else "several units"
    return units


# Find the rows from which each candidate was estimated.
def measured_rows(title, level, listed):
    match = re.match(r"(?:Clock-gate the enabled registers of (.+)|Give the always-loading registers of (.+) an "
                     r"enable and a gate)$", title)
    if match:
        return "units", [match[1] or match[2]], "unit"
    if title == "Stop the clock of the spare flops":
        return "kinds", ["spare cells"], "kind"
    match = re.match(r"Narrow the enable of (.+)$", title)
    if match:
        return "gates", [match[1]], "gate"
    if (level, title) in listed:
        row = listed[(level, title)]["row"]
        if row.startswith(STRUCTURE_ROW):
            return "structures", row[len(STRUCTURE_ROW):].split(" and "), "structure"
        return "listed_flops", [title], "flops of its pattern"
    raise ReadError(f"no rows are known for the candidate '{title}' of {level}")


def row_power(records, section, row):
    quantity = "flop power" if section == "gates" else "power"
    return records.get(section, row, quantity, None)


def candidate_table(level, before, after, decisions, listed, units_of_structures):
    table = Table("candidates", f"Candidates of power-r1 made in {level}",
                  ["rank", "candidate", "status", "estimate", "bound", "measured", "copies", "measured in all",
                   "measured from"],
                  {"estimate": "mW", "measured": "mW", "measured in all": "mW"})
    candidates = {rank: entry for rank, entry in ranking(before).items() if entry["level"] == level}
    elsewhere = [rank for rank, entry in ranking(before).items() if entry["level"] != level]

    # measure every row once
    sources = {}
    for rank, entry in candidates.items():
        section, rows, label = measured_rows(entry["title"], level, listed)
        powers = [(row_power(before, section, row), row_power(after, section, row)) for row in rows]
        missing = [side for side, index in (("the baseline", 0), ("this release", 1))
                   if any(pair[index] is None for pair in powers)]
        if missing:
            sources[rank] = (section, rows, label, None, f" (no such row in {' or '.join(missing)})")
        else:
            sources[rank] = (section, rows, label, sum(first - second for first, second in powers), "")

    # Take the rows of the other candidates out of a unit's change, so no saving counts twice.
    inside = {}
    for rank, (section, rows, _, delta, _) in sources.items():
        if section == "structures":
            unit = {units_of_structures.get(row, "several units") for row in rows}
            unit = unit.pop() if len(unit) == 1 else "several units"
        elif section == "listed_flops":
            unit = after.text("listed_flops", rows[0], "unit")
        elif section == "gates":
            unit = rows[0].split("/")[0]
        else:
            continue
        if delta is not None:
            inside.setdefault(unit, []).append((rank, delta))

    first_of = {}
    notes = []
    for rank in sorted(candidates, key=int):
        entry = candidates[rank]
        section, rows, label, delta, lacking = sources[rank]
        decision = decisions.get((level, rank))
        status = decision["status"] if decision else "open"
        where = (label if section == "listed_flops" else f"{label} {' and '.join(rows)}") + lacking
        measured = delta
        key = (section, tuple(rows))
        if key in first_of:
            measured = None
            where += f", counted at rank {first_of[key]}"
        else:
            first_of[key] = rank
            if measured is not None and section == "units" and rows[0] in inside:
                others = inside[rows[0]]
                measured -= sum(part for _, part in others)
                where += (" less rank " if len(others) == 1 else " less ranks ") + ", ".join(rank for rank, _ in others)
        in_all = measured * entry["copies"] if measured is not None else None
        table.add(rank, entry["title"], status, entry["saving"], entry["bound"], measured, entry["copies"], in_all,
                  where)
        if decision and decision["note"].strip():
            notes.append(f"{rank} ({status}): {decision['note'].strip()}")

    tree = before.number("kinds", TREE_ROW, "power") - after.number("kinds", TREE_ROW, "power")
    copies = max((entry["copies"] for entry in candidates.values()), default=1)
    table.add("-", "clock tree of every unit", "-", None, "-", tree, copies, tree * copies, f"kind {TREE_ROW}")

    table.notes.append("Estimate is power-r1's saving a copy, and measured the power of the same rows in the "
                       "baseline less that in this release, a copy. A unit's row does not hold its clock tree, "
                       "which the last line gives for the level as a whole. Open marks a candidate without a "
                       "decision in flow/power/decisions.csv.")
    table.notes.extend(notes)
    open_ranks = [rank for rank in candidates if (level, rank) not in decisions]
    if open_ranks:
        table.notes.append(f"No decision recorded for ranks {', '.join(open_ranks)}.")
    if elsewhere:
        table.notes.append(f"Ranks {', '.join(elsewhere)} are made in another level and measured in its table.")
    return table


# before and after

def change_table(section, title, first_column, before, after, rows, quantity="power", unit="mW"):
    table = Table(section, title, [first_column, "before", "after", "change"],
                  {"before": unit, "after": unit, "change": unit})
    for row in rows:
        first = before.get(section, row, quantity, None)
        second = after.get(section, row, quantity, None)
        change = second - first if first is not None and second is not None else None
        table.add(row, first, second, change)
    return table


def merged_rows(before, after, section):
    rows = list(before.rows(section))
    rows += [row for row in after.rows(section) if row not in rows]
    rows = [row for row in rows if row != "total"] + ["total"]
    return rows


def goal_table(level, before, after, goals, own_budget):
    table = Table("goals", "Goals", ["figure", "before", "after", "goal", "met"],
                  {"before": "mW", "after": "mW", "goal": "mW"})
    if level not in goals:
        raise ReadError(f"no power goal given for {level}")
    first = before.number("classes", "total", "power")
    second = after.number("classes", "total", "power")
    table.add(f"{level} total", first, second, goals[level], "yes" if second <= goals[level] else "no")
    if "top" in before.order or "top" in after.order:
        first = before.number("top", "own cells of the top", "power")
        second = after.number("top", "own cells of the top", "power")
        table.add("own cells of the top", first, second, own_budget, "yes" if second <= own_budget else "no")
    return table


def top_table(before, after):
    table = Table("top", "The top's own share", ["part", "before", "after", "change"])
    for quantity, unit in (("power", "mW"), ("share", "%")):
        first = before.number("top", "own cells of the top", quantity)
        second = after.number("top", "own cells of the top", quantity)
        table.add(f"own cells of the top, {quantity} ({unit})", first, second, second - first)
    engines = [[row for row in records.rows("top") if row.endswith("own run")] for records in (before, after)]
    if all(engines):
        first = before.number("top", engines[0][0], "power")
        second = after.number("top", engines[1][0], "power")
        table.add("each partition, power (mW)", first, second, second - first)
    return table


def gating_table(before, after):
    table = Table("gating", "Flops behind a clock gate", ["figure", "before", "after", "change"])
    for row, quantity, label in (("behind a clock gate", "count", "gated flops"),
                                 ("all flops", "count", "all flops"),
                                 ("behind a clock gate", "share of count", "gated share of count (%)"),
                                 ("behind a clock gate", "share of power", "gated share of flop power (%)"),
                                 ("on a running clock", "power", "flops on a running clock (mW)")):
        first = before.number("gating", row, quantity)
        second = after.number("gating", row, quantity)
        change = second - first
        if quantity == "count":
            first, second, change = int(first), int(second), int(change)
        table.add(label, first, second, change)
    return table


def record_table(before, after):
    table = Table("records", "Energy per record", ["figure", "before", "after", "change"])
    for row, label in (("records from the static probabilities", "records"),
                       ("record rate", "record rate (records/s)"),
                       ("power", "power (mW)"),
                       ("energy per record", "energy per record (nJ)")):
        first = before.number("records", row, "value")
        second = after.number("records", row, "value")
        table.add(label, first, second, second - first)
    return table


# report

def compare_level(level, baseline, tables, decisions_path, candidates_path, structures_path, goals, own_budget):
    before = Records([baseline / f"{level}.csv", baseline / f"{level}.listed.csv"], level)
    after = Records([tables / f"{level}.csv"], level)
    for records in (before, after):
        check_sums(records)
    print(f"Compare: {level}: both tables add up")

    decisions = read_decisions(decisions_path, {level: before})
    listed = {(row["level"], row["title"]): row for row in read_csv(candidates_path)}
    result = [goal_table(level, before, after, goals, own_budget)]
    result.append(change_table("classes", "Classes", "class", before, after, ["total", *CLASSES]))
    result.append(change_table("kinds", "Kinds of cell", "kind", before, after, merged_rows(before, after, "kinds")))
    if "top" in after.order:
        result.append(top_table(before, after))
    result.append(gating_table(before, after))
    result.append(record_table(before, after))
    result.append(candidate_table(level, before, after, decisions, listed, structure_units(structures_path)))
    print(f"Compare: {level}: {len(decisions)} decisions on the candidates of power-r1")
    return result, before, after


def main():
    parser = argparse.ArgumentParser(description="Power tables of this release against the baseline tables")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--tables", required=True, help="folder of this release's power tables")
    parser.add_argument("--baseline", default=str(pathlib.Path(__file__).with_name("baseline")))
    parser.add_argument("--decisions", default=str(pathlib.Path(__file__).with_name("decisions.csv")))
    parser.add_argument("--candidates", default=str(pathlib.Path(__file__).with_name("candidates.csv")))
    parser.add_argument("--structures", default=str(pathlib.Path(__file__).with_name("structures.csv")))
    parser.add_argument("--goal", action="append", default=[], help="LEVEL=MW, the level's power goal")
    parser.add_argument("--own-budget", type=float, required=True, help="mW for the top's own cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        goals = {}
        for item in args.goal:
            name, _, value = item.partition("=")
            goals[name] = float(value)
        # Read the decisions whole first, so that a decision on a level not compared here is still checked.
        baselines = {}
        for level in {row.get("level") for row in read_csv(args.decisions)}:
            path = pathlib.Path(args.baseline) / f"{level}.csv"
            if not path.is_file():
                raise ReadError(f"{args.decisions}: no baseline table for the level {level}")
            baselines[level] = Records([path], level)
        read_decisions(args.decisions, baselines)

        for level in args.levels:
            tables, before, after = compare_level(level, pathlib.Path(args.baseline), pathlib.Path(args.tables),
                                                  args.decisions, args.candidates, args.structures, goals,
                                                  args.own_budget)
            heading = f"Power of {level} against the baseline"
            lines += [heading, "=" * len(heading), ""]
            lines.append(wrap(f"Baseline {before.name}. This release {after.name}."))
            lines.append("")
            lines.extend(table.text() for table in tables)
            for table in tables:
                if table.section == "goals":
                    for row, values in table.rows:
                        print(f"Compare: {row}: {values[1]:.3f} mW against {values[2]:.1f} mW, "
                              f"{'met' if values[3] == 'yes' else 'NOT MET'}")
    except ReadError as error:
        print(f"Compare: FAIL {error}")
        return 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"Compare: wrote {out}")
    print("Compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
