#!/usr/bin/env bash
# Unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# engine: resampler and whole-partition benches, in the simulator and in Verilator
echo "unit: engine benches"
make -f tests/unit/engine.mk "$@"
