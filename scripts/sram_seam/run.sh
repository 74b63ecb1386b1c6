#!/bin/bash
# usage: scripts/sram_seam/run.sh [SEAM_UM]
# Two SRAMs back to back at the flow's seam, full layouts, through the kit's DRC deck,
# after the seam is held to the one that the wells' reach and NW.b1 give (wells.py).
# Sign-off reads the macros as black boxes, which leaves their array wells floating
# there; this check sees the wells with their taps.
set -uo pipefail

seam=${1:-$(awk '/^SEAM_GAP_UM/ {print $3}' flow/Makefile.inc)}
out=${SEAM_OUT:-build/ownchecks/sram_seam}
macro=${FLOW_HOME:-}/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
deck=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

fail() {
  echo "SEAM FAIL: $1"
  exit 1
}

[ -n "$seam" ] || fail "no seam width"
for file in "$macro" "$deck"; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# where the wells end against the outline, and the seam that NW.b1 asks of them
klayout -b -r scripts/sram_seam/wells.py -rd macro_gds="$macro" > "$out/wells.txt" 2>&1 \
  || fail "the wells were not measured, see $out/wells.txt"
cat "$out/wells.txt"
least=$(awk '/^seam for NW.b1/ {print $(NF-1)}' "$out/wells.txt")
[ -n "$least" ] || fail "no seam in $out/wells.txt"
awk -v seam="$seam" -v least="$least" 'BEGIN {exit !(seam + 1e-6 >= least)}' \
  || fail "the seam of $seam um is under the $least um that the wells need"

klayout -b -r scripts/sram_seam/pair.py -rd macro_gds="$macro" -rd seam="$seam" \
  -rd output="$out/pair.gds" > "$out/pair.log" 2>&1 || fail "no pair layout, see $out/pair.log"

klayout -b -r "$deck" -rd input="$out/pair.gds" -rd report="$out/pair.lyrdb" -rd top_cell=TOP \
  -rd topcell=TOP -rd thr=2 -rd threads=2 -rd run_mode=deep -rd log="$out/drc.log" \
  -rd no_recommended=false -rd no_feol=false -rd no_beol=false -rd no_offgrid=false \
  -rd no_angle=false -rd no_pin=true -rd no_forbidden=false > "$out/drc.out" 2>&1 \
  || fail "the deck did not run, see $out/drc.out"
[ -s "$out/pair.lyrdb" ] || fail "the deck wrote no report"

# the macro's own pins sit off the grid, alone as well as in a pair
python3 - "$out/pair.lyrdb" <<'PYTHON' || exit 1
import collections
import re
import sys

text = open(sys.argv[1]).read()
if "<report-database>" not in text:
    print("SEAM FAIL: the report is not a marker database")
    sys.exit(1)
counts = collections.Counter(re.findall(r"<item>.*?<category>'?([^<']*)'?</category>", text, re.S))
own = {"metal1_pin_Offgrid"}
misses = {rule: count for rule, count in counts.items() if rule not in own}
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count}{'' if rule in own else '  miss'}")
if misses:
    print(f"SEAM FAIL: {sum(misses.values())} markers between the SRAMs")
    sys.exit(1)
print("SEAM PASS")
PYTHON
