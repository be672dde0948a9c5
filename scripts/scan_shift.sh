#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh mau_stage|mau_hub|mau_top  (SCAN_ODB, STAGE_ODB, HUB_ODB: other databases)
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [[ $level != mau_stage && $level != mau_hub && $level != mau_top ]]; then
  echo "usage: $0 mau_stage|mau_hub|mau_top" >&2
  echo "CHECK FAIL"
  exit 2
fi

# The routed database once it exists, else the placed one, where the chains are already stitched
database() {
  if [[ -f build/$1/final.odb ]]; then
    echo "build/$1/final.odb"
  else
    echo "build/$1/4_place.odb"
  fi
}

out_dir=build/sim_checks/scan_shift/$level
log=$out_dir/scan_shift.log
mkdir -p "$out_dir"
rm -f "$out_dir"/*.v "$out_dir"/*.json "$out_dir"/*.hex "$log"

# The top is simulated with its partitions, so every chain runs from its own scan_in to its scan_out
declare -A databases
databases[$level]=${SCAN_ODB:-$(database "$level")}
if [[ $level == mau_top ]]; then
  databases[mau_stage]=${STAGE_ODB:-$(database mau_stage)}
  databases[mau_hub]=${HUB_ODB:-$(database mau_hub)}
fi

missing=0
for file in "${databases[@]}" rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    missing=1
  fi
done
for tool in "${OPENROAD:-openroad}" verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing $tool"
    missing=1
  fi
done
liberty=()
if [[ -z ${FLOW_HOME:-} ]]; then
  echo "missing FLOW_HOME"
  missing=1
else
  liberty=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*)
  if [[ ! -f ${liberty[0]} ]]; then
    echo "missing the kit's TT Liberty in $FLOW_HOME/platforms/asap7/lib/NLDM"
    missing=1
  fi
fi
if (( missing )); then
  echo "CHECK FAIL"
  exit 1
fi

fail() {
  echo "$1, see $log:"
  tail -n 8 "$log"
  echo "CHECK FAIL"
  exit 1
}

# Netlists
netlists=()
for name in "${!databases[@]}"; do
  echo "scan_shift $level: $name from ${databases[$name]}"
  env SCAN_ODB="${databases[$name]}" SCAN_NETLIST="$out_dir/$name.v" \
    timeout 600 "${OPENROAD:-openroad}" -no_init -no_splash -threads 2 -exit tests/scan_shift/write_netlist.tcl >> "$log" 2>&1 \
    || fail "write_verilog failed on ${databases[$name]}"
  netlists+=("$out_dir/$name.v")
done

# Cell models and chain trace
grep -ohE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | tr -d ' ' | sort -u > "$out_dir/cells.txt"
python3 tests/scan_shift/liberty_models.py --cells "$out_dir/cells.txt" --verilog "$out_dir/cells.v" \
  --summary "$out_dir/cells.json" "${liberty[@]}" >> "$log" 2>&1 || fail "no cell models"
python3 tests/scan_shift/scan_chains.py trace --top "$level" --cells "$out_dir/cells.json" \
  --macro fakeram7_64x256 --macro fakeregfile_128x64 --out "$out_dir/chains.json" --patterns "$out_dir/patterns.hex" \
  --wrapper "$out_dir/scan_shift_dut.sv" "${netlists[@]}" >> "$log" 2>&1 || fail "chain trace failed"
grep '^scan_chains:' "$log"
read -r chains cycles < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(len(d['chains']), d['cycles'])" \
  "$out_dir/chains.json")

# Verilator at -O0 for the C++: the bench runs a few hundred cycles, and the compile is most of the time
start=$SECONDS
timeout 2400 verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module shift_bench -GCHAINS="$chains" -GCYCLES="$cycles" -Mdir "$out_dir/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  tests/scan_shift/shift_bench.sv "$out_dir/scan_shift_dut.sv" "${netlists[@]}" "$out_dir/cells.v" \
  rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_128x64.sv >> "$log" 2>&1 || fail "Verilator failed"
echo "scan_shift $level: Verilator build $((SECONDS - start)) s"

rm -f "$out_dir/observed.hex"
timeout 600 "$out_dir/obj/Vshift_bench" +patterns="$out_dir/patterns.hex" +observed="$out_dir/observed.hex" >> "$log" 2>&1 \
  || fail "the shift simulation stopped"

python3 tests/scan_shift/scan_chains.py check --chains "$out_dir/chains.json" --observed "$out_dir/observed.hex" \
  > "$out_dir/result.txt" 2>&1
status=$?
cat "$out_dir/result.txt"
if (( status != 0 )) || [[ $(tail -n 1 "$out_dir/result.txt") != "CHECK PASS" ]]; then
  [[ $(tail -n 1 "$out_dir/result.txt") == "CHECK FAIL" ]] || echo "CHECK FAIL"
  exit 1
fi
