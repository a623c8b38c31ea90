#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json
import os
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description inside the copy")
    parser.add_argument("--copy", required=True, help="root of the copy, from the project's root")
    parser.add_argument("--folders", nargs="+", required=True, help="folders of the project that the copy holds")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def move(value, copy, folders, moved):
    """Every path under one of the copied folders, moved into the copy. Other strings stay."""
    if isinstance(value, dict):
        return {key: move(item, copy, folders, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item, copy, folders, moved) for item in value]
    if isinstance(value, str) and value.split("/")[0] in folders:
        path = f"{copy}/{value}"
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: {value} is named in the design description but not in {copy}")
        moved.append(path)
        return path
    return value


def main():
    args = parse_arguments()
    with open(args.design) as channel:
        design = json.load(channel)
    copy = args.copy.rstrip("/")
    moved = []
    design = move(design, copy, args.folders, moved)
    rtl = [path for path in design.get("files", []) if path.startswith(copy + "/")]
    if not rtl:
        raise SystemExit(f"FAIL: {args.design} names no RTL file in the copy")
    with open(args.out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"Wrote {args.out}: {len(moved)} paths in {copy}, {len(rtl)} of them RTL files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
