#!/usr/bin/env bash
# Usage: scripts/four_state.sh [RTL_DIR]  (default rtl; a patched copy under build/ for a fault)
set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out_dir=build/sim_checks/four_state
log=$out_dir/four_state.log
mkdir -p "$out_dir"

missing=0
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing $tool"
    missing=1
  fi
done
for file in design.json "$rtl_dir/mau_top.sv" "$rtl_dir/macros/fakeram7_64x256.sv" "$rtl_dir/macros/fakeregfile_128x64.sv" \
    tests/four_state/four_state_tb.sv tests/four_state/clock_gate_cell.sv; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    missing=1
  fi
done
if (( missing )); then
  echo "CHECK FAIL"
  exit 1
fi

echo "four_state: Icarus $(iverilog -V 2>&1 | head -n 1 | sed 's/Icarus Verilog version //'), RTL of mau_top from $rtl_dir"
timeout 600 tests/four_state/run.sh "$rtl_dir" "$out_dir" > "$log" 2>&1
status=$?

grep -E '(PASS|FAIL)$|^phase |^iverilog ' "$log" | grep -v '^CHECK '
if (( status != 0 )) || [[ $(grep -c '^CHECK PASS$' "$log") != 1 ]] || grep -q '^CHECK FAIL$' "$log"; then
  if ! grep -q '^CHECK ' "$log"; then
    echo "the simulation stopped (exit $status), see $log:"
    tail -n 5 "$log"
  fi
  echo "CHECK FAIL"
  exit 1
fi
echo "CHECK PASS"
