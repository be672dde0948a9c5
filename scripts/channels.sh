#!/usr/bin/env bash
# Usage: scripts/channels.sh [TOP_ODB]  (default: build/mau_top/final.odb)
set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# > 1 )); then
  echo "usage: $0 [TOP_ODB]" >&2
  echo "CHECK FAIL"
  exit 2
fi
top_odb=${1:-build/mau_top/final.odb}
mkdir -p build/own_checks/channels
log=build/own_checks/channels/channels.log

if [[ ! -f $top_odb ]]; then
  echo "missing $top_odb"
  echo "CHECK FAIL"
  exit 1
fi
if ! command -v openroad > /dev/null; then
  echo "missing openroad"
  echo "CHECK FAIL"
  exit 1
fi
if [[ $(basename "$top_odb") != final.odb ]]; then
  echo "note: $top_odb is not the final database"
fi

env TOP_ODB="$top_odb" timeout 600 openroad -no_init -no_splash -threads 2 -exit scripts/channels.tcl > "$log" 2>&1
status=$?

grep -E '^(partitions|outline|abutted|open|station|plain|channels:|FAIL)' "$log"
if (( status != 0 )) || [[ $(tail -n 1 "$log") != "CHANNEL CHECK PASS" ]]; then
  if ! grep -q '^CHANNEL CHECK' "$log"; then
    echo "openroad stopped (exit $status), see $log:"
    tail -n 5 "$log"
  fi
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
