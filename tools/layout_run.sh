#!/usr/bin/env bash
# One OpenROAD-style script in laypnr
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tools/layout_run.sh SCRIPT LOG" >&2
  exit 2
fi

# Run on one thread, since the scripts that call this only read and write
exec laypnr -exit -no_splash -threads "${LAYOUT_THREADS:-1}" -log "$2" "$1" > /dev/null 2>&1
