#!/usr/bin/env python3
# Feed points of the sign-off configuration against the layout's own
import sys

written_path, config_path = sys.argv[1], sys.argv[2]


def sources(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("sources."):
                key, value = line.split("=", 1)
                found[key.strip()] = value.strip()
    return found


written = sources(written_path)
configured = sources(config_path)
print(f"check_sources: {len(written)} nets in {written_path}, {len(configured)} in {config_path}")
if not written:
    print(f"check_sources: FAIL: no feed points in {written_path}")
    sys.exit(1)

failed = 0
for key in sorted(set(written) | set(configured)):
    if written.get(key) == configured.get(key):
        print(f"check_sources: {key} agrees")
        continue
    print(f"check_sources: {key} differs")
    print(f"  layout: {written.get(key, 'missing')}")
    print(f"  config: {configured.get(key, 'missing')}")
    failed += 1

if failed:
    print(f"check_sources: FAIL: {failed} nets differ; copy the layout's lines into {config_path}")
    sys.exit(1)
print("check_sources: PASS")
