#!/usr/bin/env bash
# Usage: tests/four_state/run.sh RTL_DIR OUT_DIR  (compile and run the four-state bench on one RTL tree)
set -uo pipefail
rtl_dir=$1
out_dir=$2
mkdir -p "$out_dir"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
sources=()
for file in $files; do
  sources+=("$rtl_dir/${file#rtl/}")
done

# Icarus reports every always_comb that reads a constant part-select; the list is long and harmless
iverilog -g2012 -o "$out_dir/four_state.vvp" -s four_state_tb \
  "${sources[@]}" "$rtl_dir"/macros/*.sv tests/four_state/clock_gate_cell.sv tests/four_state/four_state_tb.sv \
  > "$out_dir/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$out_dir/compile.log"
if (( status != 0 )); then
  echo "iverilog failed (exit $status)"
  exit 1
fi

vvp -n "$out_dir/four_state.vvp" > "$out_dir/run.log" 2>&1
status=$?
cat "$out_dir/run.log"
exit $status
