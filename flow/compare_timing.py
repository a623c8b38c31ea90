#!/usr/bin/env python3
"""Flow against sign-off slack on the worst paths of each mode and corner."""

import argparse
import fnmatch
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}
CHECKS = [("func", "slow", "max"), ("func", "fast", "min"), ("shift", "slow", "max"), ("shift", "fast", "min")]


def read_signoff(path):
    """Endpoint slacks of a sign-off timing run: {(side, endpoint): (slack, startpoint)}."""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                found[(fields[1], fields[5])] = (float(fields[4]), fields[6])
    return found


def read_flow(path):
    """Endpoint slacks of the flow's report: {(side, endpoint): (slack, startpoint)}."""
    found = {}
    with open(path) as stream:
        for line in stream:
            side, endpoint, slack, start = line.rstrip("\n").split("\t")
            found[(side, endpoint)] = (float(slack), start)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the flow's ends.tsv reports")
    parser.add_argument("--stage", required=True, help="stage that the reports name")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--worst", type=int, default=20, help="sign-off's worst endpoints to compare")
    parser.add_argument("--skip", action="append", default=[],
                        help="leave out paths with an endpoint or startpoint that matches")
    parser.add_argument("--tolerance", type=float, default=0.020, help="allowed difference in ns")
    args = parser.parse_args()

    def skipped(key, start):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip for name in (key[1], start))

    print(f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>9} {'flow':>9} {'diff':>8} "
          f"{'worst diff':>10} {'ends':>5}  worst endpoint")
    failed = 0
    for mode, corner, side in CHECKS:
        flow_path = os.path.join(args.flow, f"{args.stage}.{mode}.{corner}.ends.tsv")
        signoff_path = os.path.join(args.signoff, "timing", mode, CORNERS[corner], "sta.tsv")
        if not (os.path.exists(flow_path) and os.path.exists(signoff_path)):
            print(f"{mode:6} {corner:6} missing {flow_path if not os.path.exists(flow_path) else signoff_path}")
            failed += 1
            continue
        signoff = read_signoff(signoff_path)
        flow = read_flow(flow_path)
        keys = [key for key in signoff if key[0] == side and key in flow and not skipped(key, signoff[key][1])]
        keys.sort(key=lambda key: signoff[key][0])
        if not keys:
            print(f"{mode:6} {corner:6} no endpoint in common")
            failed += 1
            continue

        # Worst of each reading over the paths kept, then the largest gap on sign-off's worst endpoints
        worst_signoff = signoff[keys[0]][0]
        worst_flow = min(flow[key][0] for key in flow if key[0] == side and not skipped(key, flow[key][1]))
        gaps = [flow[key][0] - signoff[key][0] for key in keys[:args.worst]]
        widest = max(gaps, key=abs)
        check = "setup" if side == "max" else "hold"
        print(f"{mode:6} {corner:6} {check:5} {worst_signoff:9.3f} {worst_flow:9.3f} {worst_flow - worst_signoff:+8.3f} "
              f"{widest:+10.3f} {len(keys[:args.worst]):5}  {keys[0][1]}")
        if abs(worst_flow - worst_signoff) > args.tolerance or abs(widest) > args.tolerance:
            failed += 1
    print(f"{'agree' if not failed else 'differ'}: {4 - failed} of 4 within {args.tolerance * 1000:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
