#!/usr/bin/env bash
# Hand-off views of every level into build/handoff/LEVEL: GDS, LEF, Liberty, netlist, SPEF, SDC
set -euo pipefail
cd "$(dirname "$0")/.."

for level in mau_stage mau_hub mau_top; do
  out=build/handoff/$level
  rm -rf "$out"
  mkdir -p "$out"
  cp "build/$level/final.gds" "build/$level/final.v" "build/$level/final.spef" "$out/"
  cp "build/$level/abstract/$level.lef" build/$level/abstract/${level}_*.lib "$out/"
  cp constraints/$level.func.sdc constraints/$level.shift.sdc "$out/"
  (cd "$out" && sha256sum -- * > SHA256SUMS)
  echo "$level: $(ls "$out" | tr '\n' ' ')"
done
