#!/usr/bin/env bash
# Streams a routed level to GDS with KLayout: flow/gds.sh LEVEL (EXTRA_LEFS, EXTRA_GDS for hardened blocks)
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
out_dir=build/$level
platform_files=$(tclsh <<< 'source flow/platform.tcl; puts [join [list [concat $tech_lef $cell_lefs $macro_lefs] $cell_gds] ";"]')
lefs="${platform_files%%;*} ${EXTRA_LEFS:-}"
gds="${platform_files#*;} ${EXTRA_GDS:-}"

# The technology file lists every LEF by its absolute path. KLayout resolves relative paths from
# the DEF's folder, and a via it cannot find is dropped from the GDS with a warning only.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output "$out_dir/klayout.lyt" --lef-files $lefs --reference-dir "$out_dir"

# The kit draws no layout for its fakeram and fakeregfile macros, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" -rd in_def="$out_dir/final.def" \
  -rd in_files="$gds" -rd seal_file="" -rd out_file="$out_dir/final.gds" \
  -rd tech_file="$out_dir/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
