#!/usr/bin/env python3
"""Stricter antenna reading of a GDS."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


def write_probe(path, top):
    import klayout.db as db

    # Place one inverter and run its input out on 200 um of Metal1, with no diffusion on the net
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    layout = db.Layout()
    layout.dbu = kit.dbu
    cell = layout.create_cell(top)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(kit.cell(kit.cell_by_name("sg13g2_inv_1")))
    cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    cell.shapes(layout.layer(8, 0)).insert(db.DBox(-200.0, 1.52, 0.625, 1.85))
    layout.write(path)
    print(f"antenna_strict: wrote the probe {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--probe", action="store_true", help="write a GDS with one unprotected gate first")
    parser.add_argument("--expect-markers", action="store_true", help="pass only if the reading finds markers")
    args = parser.parse_args()

    if args.probe:
        write_probe(args.gds, args.top)

    # Run the deck in batch mode, with full paths because the deck resolves them from its own folder
    gds = os.path.abspath(args.gds)
    report = os.path.abspath(args.report)
    if os.path.exists(report):
        os.remove(report)
    print(f"antenna_strict: reading {args.gds} ({args.top})")
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"input={gds}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                                stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        sys.exit(f"antenna_strict: the deck stopped with exit code {result.returncode}, see {args.log}")
    with open(args.log) as log:
        text = log.read()
    if "Executing rule Ant.i" not in text or "ERROR" in text or not os.path.exists(report):
        sys.exit(f"antenna_strict: the deck did not finish its rules and its report, see {args.log}")

    # Read every marker with its rule, gate and largest ratio
    root = ElementTree.parse(report).getroot()
    rules = [node.findtext("name") for node in root.iter("category") if node.findtext("name")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        sys.exit(f"antenna_strict: {args.report} lists no cumulative metal rule")
    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.find("values").findall("value")]
        polygon = next((value for value in values if value.startswith("polygon")), "")
        ratios = [(float(match.group(2)), match.group(1)) for value in values
                  for match in [re.match(r"\[#(\w+_ratio)\] float: (\S+)", value)] if match]
        ratio, layer = max(ratios) if ratios else (float("nan"), "")
        markers.append((rule, ratio, layer, polygon.replace("polygon: ", "")))

    # Write the summary
    with open(args.summary, "w") as summary:
        summary.write(f"# {args.gds} ({args.top}) read with {args.deck} in {minutes:.1f} min\n")
        summary.write(f"markers {len(markers)}\n")
        for rule, ratio, layer, polygon in sorted(markers, key=lambda marker: -marker[1]):
            summary.write(f"{rule} {layer} {ratio:.2f} {polygon}\n")
    print(f"antenna_strict: {len(markers)} markers in {minutes:.1f} min, listed in {args.summary}")
    for rule, ratio, layer, polygon in sorted(markers, key=lambda marker: -marker[1])[:10]:
        print(f"antenna_strict:   {rule} {layer} ratio {ratio:.2f} at gate {polygon}")

    if args.expect_markers:
        if not markers:
            sys.exit("antenna_strict: FAIL, the probe's unprotected gate gave no marker")
        print("antenna_strict: PASS, the probe's unprotected gate is flagged")
    elif markers:
        sys.exit(f"antenna_strict: FAIL, {len(markers)} markers")
    else:
        print("antenna_strict: PASS")


if __name__ == "__main__":
    main()
