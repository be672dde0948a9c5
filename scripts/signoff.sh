#!/usr/bin/env bash
# Full sign-off: every level's signoff run, then the project's own checks; exit 1 on any miss
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
mkdir -p build/signoff

# signoff: each level in both modes, partitions first, since the top's levels check reads their runs
for level in mau_stage mau_hub mau_top; do
  echo "== signoff $level"
  signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-4}" ${SIGNOFF_ARGS:-} > "build/signoff/$level.log" 2>&1
  result=$?
  tail -n 1 "build/signoff/$level.log"
  if ! tail -n 1 "build/signoff/$level.log" | grep -q "SIGNOFF PASS"; then
    status=1
  fi
  if (( result > 1 )); then
    echo "signoff $level could not read its configuration (exit $result)"
  fi
done

# Own checks of the targets that signoff does not measure
for target in ${OWN_CHECKS:?}; do
  echo "== $target"
  if make --no-print-directory "$target" > "build/signoff/$target.log" 2>&1; then
    tail -n 1 "build/signoff/$target.log"
  else
    tail -n 5 "build/signoff/$target.log"
    status=1
  fi
done

if (( status == 0 )); then
  echo "ALL SIGNED OFF"
else
  echo "NOT SIGNED OFF: see build/signoff/*.log and signoff/pending"
fi
exit $status
