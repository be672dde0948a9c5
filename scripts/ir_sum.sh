#!/usr/bin/env bash
# Usage: scripts/ir_sum.sh                       the levels' sign-off runs (build/signoff/LEVEL/ir)
#        scripts/ir_sum.sh --analyze LEVEL ODB   own drop analysis of a partition, into build/own_checks/ir_sum/LEVEL
#   STAGE_IR, HUB_IR, TOP_IR: a folder with NET.voltage.csv, or the flow's PREFIX of PREFIX.NET.voltage
#   TOP_NETLIST: the netlist that places the partitions (build/mau_top/1_synth.v)
set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=build/own_checks/ir_sum
mkdir -p "$out_dir"

if [[ ${1:-} == --analyze ]]; then
  level=${2:-}
  odb=${3:-}
  if [[ $level != mau_stage && $level != mau_hub ]] || [[ ! -f $odb ]]; then
    echo "usage: $0 --analyze mau_stage|mau_hub ODB (missing: ${odb:-no database})" >&2
    echo "CHECK FAIL"
    exit 2
  fi
  mkdir -p "$out_dir/$level"
  log=$out_dir/$level/analyze.log
  echo "own analysis of $odb (vectorless, not the workload's power)" > "$out_dir/$level/source"
  env ROLE=analyze LEVEL="$level" ODB="$odb" OUT_DIR="$out_dir/$level" THREADS=2 \
    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/ir_sum.tcl > "$log" 2>&1
  status=$?
  if (( status != 0 )) || ! grep -q '^IR ANALYSIS DONE' "$log"; then
    echo "openroad stopped (exit $status), see $log:"
    tail -n 5 "$log"
    echo "CHECK FAIL"
    exit 1
  fi
  grep -E '^(IR ANALYSIS DONE|Net|Supply|Worstcase|Average|Percentage)' "$log"
  echo "voltages in $out_dir/$level"
  exit 0
fi
if (( $# != 0 )); then
  echo "usage: $0 [--analyze LEVEL ODB]" >&2
  echo "CHECK FAIL"
  exit 2
fi

stage_ir=${STAGE_IR:-build/signoff/mau_stage/ir}
hub_ir=${HUB_IR:-build/signoff/mau_hub/ir}
top_ir=${TOP_IR:-build/signoff/mau_top/ir}
top_netlist=${TOP_NETLIST:-build/mau_top/1_synth.v}
log=$out_dir/ir_sum.log

missing=0
for file in "$top_netlist" flow/platform.tcl; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    missing=1
  fi
done
for source in "$stage_ir" "$hub_ir" "$top_ir"; do
  if [[ -f $source/source ]]; then
    echo "$source: $(cat "$source/source")"
  elif [[ $source != build/signoff/* ]]; then
    echo "note: $source is not a sign-off run"
  fi
done
if ! command -v tclsh > /dev/null; then
  echo "missing tclsh"
  missing=1
fi
if (( missing )); then
  echo "CHECK FAIL"
  exit 1
fi

env ROLE=sum STAGE_IR="$stage_ir" HUB_IR="$hub_ir" TOP_IR="$top_ir" TOP_NETLIST="$top_netlist" \
  timeout 600 tclsh scripts/ir_sum.tcl > "$log" 2>&1
status=$?

grep -E '^(supply|VDD|VSS|FAIL|ir_sum_)' "$log"
if (( status != 0 )) || [[ $(tail -n 1 "$log") != "IR CHECK PASS" ]]; then
  if ! grep -q '^IR CHECK' "$log"; then
    echo "the sum stopped (exit $status), see $log:"
    tail -n 5 "$log"
  fi
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
