#!/usr/bin/env bash
# Landing checks: bench and mutants at the top, the main partition through placement, early sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_THREADS=${FLOW_THREADS:-4}
MUTANT_CORES=${MUTANT_CORES:-6}
mkdir -p build/ci
status=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    tail -n 3 "build/ci/$name.log"
    echo "== $name: pass"
  else
    tail -n 30 "build/ci/$name.log"
    echo "== $name: FAIL"
    status=1
  fi
}

# Locked limits and each level's design description
step lock signoff lock
for level in mau_stage mau_hub; do
  step "design_$level" signoff run "signoff/$level.toml" --only lock,design --out "build/signoff/ci_design_$level"
done

# The flow runs beside the bench and mutants, which take most of the time
(
  flow_status=0
  make -j2 THREADS="$FLOW_THREADS" placed-views-mau_stage placed-views-mau_hub synth-mau_top > build/ci/flow.log 2>&1 || flow_status=1
  echo $flow_status > build/ci/flow.status
) &
flow_pid=$!

step bench signoff run signoff/mau_top.toml --only lock,design,bench,coverage,mutants -j "$MUTANT_CORES" --out build/signoff/ci_bench

wait $flow_pid
if [[ $(cat build/ci/flow.status 2>/dev/null) != 0 ]]; then
  tail -n 40 build/ci/flow.log
  echo "== flow: FAIL"
  status=1
else
  echo "== flow: pass"
  step place_mau_stage scripts/check_place.sh mau_stage
  step place_mau_hub scripts/check_place.sh mau_hub
  step floorplan_mau_stage scripts/check_floorplan.sh mau_stage
  step floorplan_mau_hub scripts/check_floorplan.sh mau_hub
  step early_mau_stage signoff run signoff/mau_stage.toml --early build/mau_stage/4_place.odb --out build/signoff/ci_early_mau_stage
  step early_mau_hub signoff run signoff/mau_hub.toml --early build/mau_hub/4_place.odb --out build/signoff/ci_early_mau_hub
  step early_mau_top signoff run signoff/mau_top.toml --early build/mau_top/1_synth.v -D views=placed --out build/signoff/ci_early_mau_top
fi

if [[ $status == 0 ]]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $status
