#!/usr/bin/env python3
"""Partition views against flat timing, pin by pin across the partition's boundary."""

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIDES = {"func": ("func",), "shift": ("func", "shift")}
CHECKS = (("setup", 3), ("hold", 4))
DIRECTIONS = {"input": "into", "output": "out of"}


def read_table(path):
    """Slacks of one session: {(instance, port): (direction, setup, hold)}."""
    if not os.path.exists(path):
        sys.exit(f"compare_views: FAIL, {path} is missing")
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in DIRECTIONS:
                sys.exit(f"compare_views: FAIL, {path}:{number} is not a pin line: {line.strip()}")
            found[(fields[0], fields[1])] = fields[2:]
    if not found:
        sys.exit(f"compare_views: FAIL, {path} holds no pins")
    return found


def slack(text):
    return None if text == "none" else float(text)


def compare(views, flat):
    """Group the differences (view less flat) by direction and check."""
    groups = {}
    for key in sorted(set(views) | set(flat)):
        if key not in views or key not in flat:
            sys.exit(f"compare_views: FAIL, pin {'/'.join(key)} is in one table only")
        direction = views[key][0]
        for check, column in CHECKS:
            group = groups.setdefault((DIRECTIONS[direction], check), {"pins": 0, "worst": None, "only": []})
            view_slack, flat_slack = slack(views[key][column - 2]), slack(flat[key][column - 2])
            if view_slack is None and flat_slack is None:
                continue
            if view_slack is None or flat_slack is None:
                group["only"].append((key, view_slack, flat_slack))
                continue
            group["pins"] += 1
            difference = view_slack - flat_slack
            if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                group["worst"] = (difference, key, view_slack, flat_slack)
    return groups


def text_of(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    lines = [f"Partition views against flat timing, tolerance {arguments.tolerance:.3f} ns on view slack less flat slack",
             "",
             f"{'mode':6} {'corner':6} {'views':6} {'pins':8} {'check':6} {'timed':>5}  {'largest (ns)':>12}  "
             f"{'view':>8} {'flat':>8}  {'one side':>8}  pin"]
    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            flat = read_table(os.path.join(arguments.tables, f"{mode}.{corner}.flat.tsv"))
            for side in SIDES[mode]:
                views = read_table(os.path.join(arguments.tables, f"{mode}.{corner}.{side}.tsv"))
                for (direction, check), group in sorted(compare(views, flat).items()):
                    worst = group["worst"]
                    if worst is None and not group["only"]:
                        failures += 1
                        lines.append(f"FAIL {mode} {corner} {side} {direction} {check}: no pin is timed")
                        continue
                    over = worst is not None and abs(worst[0]) > arguments.tolerance
                    verdict = "FAIL" if over or group["only"] else "PASS"
                    failures += verdict == "FAIL"
                    difference, key, view_slack, flat_slack = worst if worst else (None, ("", ""), None, None)
                    lines.append(f"{mode:6} {corner:6} {side:6} {direction:8} {check:6} {group['pins']:5}  "
                                 f"{text_of(difference):>12}  {text_of(view_slack):>8} {text_of(flat_slack):>8}  "
                                 f"{len(group['only']):8}  {'/'.join(key)}  {verdict}")
                    for key, view_slack, flat_slack in group["only"][:5]:
                        lines.append(f"    timed on one side only: {'/'.join(key)} view {text_of(view_slack)} "
                                     f"flat {text_of(flat_slack)}")
    lines.append("")
    lines.append(f"compare_views: {'FAIL' if failures else 'PASS'}, {failures} group(s) over the tolerance "
                 "or timed on one side only")
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
