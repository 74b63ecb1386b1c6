#!/bin/bash
# usage: scripts/gl_mbist/run.sh [DATABASE_OR_NETLIST]
# run from the project root, by default on the placed database of the flow
# GL_STUCK=g_engine[1].u_engine.u_state gives that SRAM one stuck cell, to see the check fail
set -uo pipefail

design=${1:-build/santolina_corr/placed.odb}
out=${GL_OUT:-build/ownchecks/gl_mbist}
stuck=${GL_STUCK:-}
here=scripts/gl_mbist
lib=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
macro=$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v

fail() {
  echo "GL-MBIST FAIL: $1"
  exit 1
}

for file in "$design" "$lib" "$core" "$macro" scripts/scan_shift/write_netlist.tcl scripts/scan_shift/cell_models.v; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# netlist
case "$design" in
  *.odb)
    netlist=$out/netlist.v
    SCAN_DB=$design SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit -threads 1 \
      -log "$out/netlist.log" scripts/scan_shift/write_netlist.tcl > /dev/null \
      || fail "no netlist from $design, see $out/netlist.log"
    ;;
  *)
    netlist=$design
    ;;
esac
[ -s "$netlist" ] || fail "$netlist is empty"

# cell models from Liberty
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells.v" \
  || fail "no cell models from $lib"

# the bad input is a copy of the kit's memory core with one cell stuck at 0
if [ -n "$stuck" ]; then
  sed -e "/^reg \[P_DATA_WIDTH-1:0\] *dr_r;/r $here/stuck_cell.svh" \
    -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] \& ~stuck_mask(ADDR_MUX);/' "$core" > "$out/sram_core.v"
  grep -q "stuck_mask(ADDR_MUX)" "$out/sram_core.v" || fail "the memory model was not patched"
  core=$out/sram_core.v
fi

# build
build_start=$SECONDS
verilator --binary --timing -j 3 --top-module gl_mbist_tb --Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -DFUNCTIONAL --x-assign unique --x-initial unique -CFLAGS -O1 \
  "$out/cells.v" scripts/scan_shift/cell_models.v "$core" "$macro" "$netlist" $here/gl_mbist_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "the bench does not build"; }
echo "build: $((SECONDS - build_start)) s"

# run
# Verilator has no unknown value, so an X that reaches jtag_tdo shows only as a result that
# depends on the start. Every run starts from three random states and from all ones.
for start in 1 2 3 ones; do
  case $start in
    ones) options="+verilator+rand+reset+1" ;;
    *) options="+verilator+seed+$start +verilator+rand+reset+2" ;;
  esac
  log=$out/sim_$start.log
  run_start=$SECONDS
  echo "start $start"
  timeout 600 "$out/obj/Vgl_mbist_tb" $options ${stuck:++stuck=$stuck} > "$log" 2>&1
  status=$?
  grep -v "^- " "$log"
  echo "simulation: $((SECONDS - run_start)) s"
  [ "$status" -eq 0 ] || fail "start $start: the simulation exited with $status, see $log"
  if [ -n "$stuck" ] && ! grep -q "^stuck bit:" "$log"; then
    fail "GL_STUCK=$stuck names no SRAM instance"
  fi
  if ! grep -q "^GL-MBIST PASS" "$log" || grep -q "FAIL" "$log"; then
    fail "start $start: see $log"
  fi
done
echo "GL-MBIST PASS"
