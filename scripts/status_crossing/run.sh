#!/bin/bash
# usage: scripts/status_crossing/run.sh
# run from the project root. STATUS_RTL=DIR simulates the RTL of another tree, and
# STATUS_HANDSHAKE=0 leaves out the checks on the TAP's sent word, which RTL before the
# handshake lacks. STATUS_SEED and STATUS_ITERATIONS vary the run.
set -uo pipefail

rtl=${STATUS_RTL:-rtl}
handshake=${STATUS_HANDSHAKE:-1}
seed=${STATUS_SEED:-1}
iterations=${STATUS_ITERATIONS:-160}
out=${STATUS_OUT:-build/ownchecks/status_crossing}
here=scripts/status_crossing
lib=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
core=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

fail() {
  echo "STATUS-CROSSING FAIL: $1"
  exit 1
}

for file in "$lib" "$core" tb/sram_model.sv scripts/scan_shift/cell_models.v design.json; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# the design's RTL from the chosen tree, with the synchronizer model in place of its own
sources=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files'] if not f.endswith('/synchronizer.sv')))" "$rtl") \
  || fail "design.json not read"
for file in $sources; do
  [ -f "$file" ] || fail "$file is missing"
done

# cell models from Liberty
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells.v" \
  || fail "no cell models from $lib"

defines=""
[ "$handshake" = 1 ] && defines="-DSTATUS_HANDSHAKE"

build_start=$SECONDS
verilator --binary --timing -j 3 --top-module status_crossing_tb --Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -DFUNCTIONAL $defines --x-assign unique --x-initial unique -CFLAGS -O1 \
  "$out/cells.v" scripts/scan_shift/cell_models.v "$core" tb/sram_model.sv $here/synchronizer_model.sv \
  $sources $here/status_crossing_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "the bench does not build"; }
echo "build: $((SECONDS - build_start)) s, RTL from $rtl"

run_start=$SECONDS
timeout 600 "$out/obj/Vstatus_crossing_tb" +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed \
  +iterations=$iterations > "$out/sim.log" 2>&1
status=$?
grep -v "^- " "$out/sim.log"
echo "simulation: $((SECONDS - run_start)) s"
[ "$status" -eq 0 ] || fail "the simulation exited with $status, see $out/sim.log"
if ! grep -qx "STATUS-CROSSING PASS" "$out/sim.log" || grep -q "FAIL" "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "STATUS-CROSSING PASS"
