#!/bin/bash
# usage: scripts/rc_correlation/run.sh [DATABASE]
# run from the project root, by default on the final database of the flow
# The flow's setup slack at the slow corner in func mode against the sign-off recipe's, on one
# routed database: placement and global-route estimates with RC_FILE and with the platform's
# setRC.tcl, extract.tcl, and the flow's earlier extractions. The fit of rc.tcl is redone on the
# same database and written beside the results.
set -uo pipefail

database=${1:-build/santolina_corr/final.odb}
out=${RC_OUT:-build/rc_correlation}
rc_file=${RC_FILE:-flow/scripts/rc.tcl}
here=scripts/rc_correlation
platform=${FLOW_HOME:-}/platforms/ihp-sg13g2
rules=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

fail() {
  echo "CORRELATION FAIL: $1"
  exit 1
}

setting() {
  awk -v name="$1" '$1 == name { $1 = $2 = ""; sub(/^ +/, ""); print }' flow/Makefile.inc
}

for file in "$database" "$rc_file" "$platform/setRC.tcl" "$rules"; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
rc_file=$(cd "$(dirname "$rc_file")" && pwd)/$(basename "$rc_file")

export FLOW_DIR=$(pwd)/flow PLATFORM_DIR=$platform OUT_DIR=$out THREADS=1 RC_DB=$database
export LIB_SLOW=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_FAST=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export IO_LIB_SLOW=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export IO_LIB_FAST=$platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export MIN_ROUTING_LAYER=$(setting MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(setting MAX_ROUTING_LAYER)
export GRT_ADJUSTMENTS=$(setting GRT_ADJUSTMENTS)
period_ns=$(awk '$1 == "CLOCK_PERIOD_PS" { print $3 / 1000 }' flow/Makefile.inc)

# the SRAM views as the flow corrects them
sram=$platform/lib/$(setting SRAM)
sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' "${sram}_slow_1p08V_125C.lib" > "$out/sram_slow.lib"
sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' "${sram}_fast_1p32V_m55C.lib" > "$out/sram_fast.lib"

session() {
  openroad -no_init -no_splash -exit -threads 1 -log "$out/$1.log" "$2" > /dev/null 2>&1
}

# wires, Steiner lengths and the sign-off recipe's own extraction
openroad -python -no_init -no_splash -exit $here/wires.py "$database" "$out/wires.tsv" > "$out/wires.log" 2>&1 &
RC_SPEF=$out/steiner.spef session steiner $here/steiner.tcl &
RC_SPEF=$out/signoff_typical.spef session signoff_spef $here/signoff_spef.tcl &
wait
for file in wires.tsv steiner.spef signoff_typical.spef; do
  [ -s "$out/$file" ] || fail "no $file, see the logs in $out"
done
sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' "$out/signoff_typical.spef" > "$out/signoff_slow.spef"

python3 $here/fit.py "$out/wires.tsv" "$out/signoff_typical.spef" "$out/steiner.spef" "$rules" \
  "$out/rc.tcl" "$out/fit.txt" || fail "the fit did not run"
if cmp -s "$out/rc.tcl" "$rc_file"; then
  echo "fit: $rc_file is the fit of this database"
else
  echo "fit: $rc_file differs from the fit of this database, $out/rc.tcl"
fi

# one session for each kind of parasitics, three at a time
slacks() {
  RC_CASE=$2 RC_FILE=$3 RC_SPEF=$out/signoff_slow.spef RC_OUT_FILE=$out/$1.tsv session "$1" $here/slacks.tcl
}
slacks reference reference "$rc_file" &
slacks placement placement "$rc_file" &
slacks placement_setrc placement "$platform/setRC.tcl" &
wait
slacks global global "$rc_file" &
slacks global_setrc global "$platform/setRC.tcl" &
slacks extracted extracted "$rc_file" &
wait
slacks eco_extraction eco_extraction "$platform/setRC.tcl" &
slacks views_extraction views_extraction "$platform/setRC.tcl" &
wait

python3 $here/table.py "$period_ns" "$out/reference.tsv" "extract.tcl" "$out/table" \
  "placement estimate, rc.tcl=$out/placement.tsv" \
  "global-route estimate, rc.tcl=$out/global.tsv" \
  "extract.tcl=$out/extracted.tsv" \
  "placement estimate, setRC.tcl=$out/placement_setrc.tsv" \
  "global-route estimate, setRC.tcl=$out/global_setrc.tsv" \
  "eco.tcl's extraction, not read back=$out/eco_extraction.tsv" \
  "views.tcl's extraction=$out/views_extraction.tsv"
