#!/usr/bin/env bash
# Usage: scripts/slvt_share.sh [STAGE_ODB HUB_ODB TOP_ODB]  (default: each level's final.odb)
set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 0 && $# != 3 )); then
  echo "usage: $0 [STAGE_ODB HUB_ODB TOP_ODB]" >&2
  echo "CHECK FAIL"
  exit 2
fi
stage_odb=${1:-build/mau_stage/final.odb}
hub_odb=${2:-build/mau_hub/final.odb}
top_odb=${3:-build/mau_top/final.odb}
mkdir -p build/own_checks/slvt_share
log=build/own_checks/slvt_share/slvt_share.log

missing=0
for file in "$stage_odb" "$hub_odb" "$top_odb"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    missing=1
  fi
done
if ! command -v openroad > /dev/null; then
  echo "missing openroad"
  missing=1
fi
if (( missing )); then
  echo "CHECK FAIL"
  exit 1
fi
for file in "$stage_odb" "$hub_odb" "$top_odb"; do
  if [[ $(basename "$file") != final.odb ]]; then
    echo "note: $file is not a final database"
  fi
done

env STAGE_ODB="$stage_odb" HUB_ODB="$hub_odb" TOP_ODB="$top_odb" \
  timeout 600 openroad -no_init -no_splash -threads 2 -exit scripts/slvt_share.tcl > "$log" 2>&1
status=$?

grep -E '^(mau_|assembly|FAIL|slvt_share_pct)' "$log"
if (( status != 0 )) || [[ $(tail -n 1 "$log") != "SLVT CHECK PASS" ]]; then
  if ! grep -q '^SLVT CHECK' "$log"; then
    echo "openroad stopped (exit $status), see $log:"
    tail -n 5 "$log"
  fi
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
