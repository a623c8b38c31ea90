#!/usr/bin/env python3
"""Partition views against flat timing, pin by pin across the partition's boundary."""

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIDES = {"func": ("func",), "shift": ("func", "shift")}
CHECKS = (("setup", 1), ("hold", 2))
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


def compare(views, flat, bounded):
    """Group the differences (view less flat) by direction and check. Bounded ports and pins that only
    one side times are kept apart, with their flat slack."""
    groups, apart = {}, []
    for key in sorted(set(views) | set(flat)):
        if key not in views or key not in flat:
            sys.exit(f"compare_views: FAIL, pin {'/'.join(key)} is in one table only")
        direction = DIRECTIONS[views[key][0]]
        for check, column in CHECKS:
            group = groups.setdefault((direction, check), {"pins": 0, "worst": None})
            view_slack, flat_slack = slack(views[key][column]), slack(flat[key][column])
            if view_slack is None and flat_slack is None:
                continue
            if key[1] in bounded or view_slack is None or flat_slack is None:
                reason = "bounded" if key[1] in bounded else "one side"
                apart.append((reason, direction, check, key, view_slack, flat_slack))
                continue
            group["pins"] += 1
            difference = view_slack - flat_slack
            if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                group["worst"] = (difference, key, view_slack, flat_slack)
    return groups, apart


def text_of(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--bounded", nargs="*", default=[],
                        help="ports whose paths the top bounds with set_max_delay -ignore_clock_latency")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    lines = [f"Partition views against flat timing, tolerance {arguments.tolerance:.3f} ns on view slack less flat slack",
             "",
             f"{'mode':6} {'corner':6} {'views':6} {'pins':8} {'check':6} {'timed':>5}  {'largest (ns)':>12}  "
             f"{'view':>8} {'flat':>8}  pin"]
    failures = 0
    kept_apart = []
    for mode in MODES:
        for corner in CORNERS:
            flat = read_table(os.path.join(arguments.tables, f"{mode}.{corner}.flat.tsv"))
            for side in SIDES[mode]:
                views = read_table(os.path.join(arguments.tables, f"{mode}.{corner}.{side}.tsv"))
                # The functional views carry the partition's own bound on these ports
                groups, apart = compare(views, flat, arguments.bounded if side == "func" else [])
                for (direction, check), group in sorted(groups.items()):
                    worst = group["worst"]
                    if worst is None:
                        failures += 1
                        lines.append(f"{mode:6} {corner:6} {side:6} {direction:8} {check:6} no pin is timed  FAIL")
                        continue
                    difference, key, view_slack, flat_slack = worst
                    verdict = "FAIL" if abs(difference) > arguments.tolerance else "PASS"
                    failures += verdict == "FAIL"
                    lines.append(f"{mode:6} {corner:6} {side:6} {direction:8} {check:6} {group['pins']:5}  "
                                 f"{difference:12.3f}  {view_slack:8.3f} {flat_slack:8.3f}  {'/'.join(key)}  {verdict}")
                kept_apart += [(mode, corner, side) + item for item in apart]

    # A bounded port or a pin that the views leave untimed passes only where flat timing meets
    lines += ["", "Judged on flat slack alone (bounded ports, and pins that one side leaves untimed):", "",
              f"{'mode':6} {'corner':6} {'views':6} {'pins':8} {'check':6} {'kind':8}  {'view':>8} {'flat':>8}  pin"]
    worst_apart, copies = {}, {}
    for mode, corner, side, reason, direction, check, key, view_slack, flat_slack in kept_apart:
        verdict = "PASS" if flat_slack is not None and flat_slack >= 0 else "FAIL"
        failures += verdict == "FAIL"
        group = (mode, corner, side, direction, check, reason, key[1])
        rank = float("-inf") if flat_slack is None else flat_slack
        copies[group] = copies.get(group, 0) + 1
        if group not in worst_apart or rank < worst_apart[group][0]:
            worst_apart[group] = (rank, key, view_slack, flat_slack, verdict)
    for group, (_, key, view_slack, flat_slack, verdict) in worst_apart.items():
        mode, corner, side, direction, check, reason, port = group
        lines.append(f"{mode:6} {corner:6} {side:6} {direction:8} {check:6} {reason:8}  {text_of(view_slack):>8} "
                     f"{text_of(flat_slack):>8}  {'/'.join(key)} (worst of {copies[group]})  {verdict}")
    lines.append("")
    lines.append(f"compare_views: {'FAIL' if failures else 'PASS'}, {failures} failure(s)")
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
