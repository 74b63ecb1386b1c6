#!/bin/bash
# usage: scripts/antenna_strict/run.sh [GDS [TOPCELL [ODB]]]
#        scripts/antenna_strict/run.sh --probe
# The kit's antenna deck, made strict at run time in a copy outside the repository: on each
# layer a diode, or a driver's diffusion, counts only where the metal up to that layer
# joins it to the gate, so a gate that only a higher metal joins to its driver is judged
# on its own metal. The metal and gates inside the SRAMs and pad cells are read from the
# GDS, which the sign-off command's antenna check does not see. A cumulative metal ratio
# (Ant.b) up to 220 against the limit of 200 is let stand, as the sign-off command's
# closing notes for this kit allow; every other marker is a miss. With ODB, each marker
# is named by the instance under it.
# --probe runs the check on two layouts of probe.py: a gate on a 300 um Metal4 strip must
# fail, and the same gate with a diode on its Metal1 must pass.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
stand=220
threads=${ANTENNA_THREADS:-4}

fail() {
  echo "ANTENNA FAIL: $1"
  exit 1
}

# the deck with the three substitutions, each of which must take
make_deck() {
  [ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc is missing"
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$1"
  grep -q "put('has_diode', 0)" "$1" || fail "the deck's diode flag was not replaced"
  grep -q '{ "d" => diode, var =>' "$1" || fail "the deck's layer ratios do not take the diode"
  grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$1" || fail "the deck's layer ratios were not made strict"
}

# rule, ratio, x, y for each marker of a report; exit 1 on a miss or an unread report
read_report() {
  python3 - "$1" "$stand" <<'PYTHON'
import re
import sys

path, stand = sys.argv[1], float(sys.argv[2])
text = open(path).read()
if "<report-database>" not in text:
    print(f"ANTENNA FAIL: {path} is not a marker database")
    sys.exit(1)
keys = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
        "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
items = re.findall(r"<item>(.*?)</item>", text, re.S)
if text.count("<item>") != len(items):
    print("ANTENNA FAIL: an item of the report was not read")
    sys.exit(1)
misses = 0
standing = 0
for item in items:
    rule = re.search(r"<category>'?([^<']*)'?</category>", item)
    polygon = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
    if not rule or not polygon:
        print("ANTENNA FAIL: a marker without its rule or its shape")
        sys.exit(1)
    rule = rule.group(1)
    points = [tuple(float(v) for v in point.split(",")) for point in polygon.group(1).split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    values = dict(re.findall(r"<value>\[#([a-z0-9_]+)\] float: ([-0-9.eE+]+)</value>", item))
    match = re.match(r"Ant\.([bd])_(\w+)$", rule)
    ratio = None
    if match and keys.get(match.group(2)) in values:
        ratio = float(values[keys[match.group(2)]])
    elif match:
        print(f"ANTENNA FAIL: {rule} marker at ({x:.2f}, {y:.2f}) carries no ratio")
        sys.exit(1)
    kept = match is not None and match.group(1) == "b" and ratio <= stand
    standing += kept
    misses += not kept
    shown = "-" if ratio is None else f"{ratio:.1f}"
    print(f"marker {rule} {shown} {x:.3f} {y:.3f} {'stands' if kept else 'miss'}")
print(f"markers: {len(items)}, {standing} standing (Ant.b up to {stand:g}), {misses} misses")
sys.exit(1 if misses else 0)
PYTHON
}

run_deck() {
  local gds=$1 top=$2 out=$3
  make_deck "$out/strict.drc"
  klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd run_mode=deep > "$out/klayout.log" 2>&1 || fail "the deck did not run, see $out/klayout.log"
  [ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report"
}

if [ "${1:-}" = "--probe" ]; then
  out=${ANTENNA_OUT:-build/ownchecks/antenna_probe}
  rm -rf "$out"
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  klayout -b -r "$here/probe.py" -rd out="$out" > "$out/probe.log" 2>&1 || fail "no probe layouts, see $out/probe.log"
  for name in bad good; do
    mkdir -p "$out/$name"
    run_deck "$out/$name.gds" probe "$out/$name"
    read_report "$out/$name/antenna.lyrdb" > "$out/$name/markers.txt"
    echo "$name: exit $?, $(tail -1 "$out/$name/markers.txt")"
  done
  grep -q "^marker Ant.b_Metal4 30[0-9]\." "$out/bad/markers.txt" || fail "the probe's Metal4 strip was not found"
  grep -q " 0 misses$" "$out/bad/markers.txt" && fail "the probe without a diode passed"
  grep -q "^markers: 0," "$out/good/markers.txt" || fail "the probe with a diode has markers"
  echo "ANTENNA PROBE PASS"
  exit 0
fi

gds=${1:-build/santolina_corr/final.gds}
top=${2:-santolina_corr}
odb=${3:-}
out=${ANTENNA_OUT:-build/ownchecks/antenna_strict}
[ -f "$gds" ] || fail "$gds is missing"
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
run_deck "$gds" "$top" "$out"
read_report "$out/antenna.lyrdb" > "$out/markers.txt"
verdict=$?
if [ -n "$odb" ] && grep -q "^marker " "$out/markers.txt"; then
  if ! MARKERS="$out/markers.txt" MARKER_ODB="$odb" openroad -no_init -no_splash -exit "$here/name.tcl" \
      > "$out/named.txt" 2>&1 || ! grep -q "^named" "$out/named.txt"; then
    cat "$out/markers.txt"
    fail "the markers were not named, see $out/named.txt"
  fi
  grep "^named" "$out/named.txt"
fi
cat "$out/markers.txt"
[ $verdict -eq 0 ] || fail "$(tail -1 "$out/markers.txt")"
echo "ANTENNA PASS: $(tail -1 "$out/markers.txt")"
