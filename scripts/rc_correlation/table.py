"""Flow slack against sign-off slack on sign-off's worst setup endpoints.

usage: table.py PERIOD_NS REFERENCE.tsv CHECKED OUT_PREFIX LABEL=SLACKS.tsv ...

Each SLACKS.tsv comes from slacks.tcl. The row whose label is CHECKED must agree with the
reference within 2% of the period on every one of the endpoints, or the script fails.
It writes OUT_PREFIX.rst (the table) and OUT_PREFIX.csv (every endpoint of every row).
"""
import csv
import os
import sys

ENDPOINTS = 100
LIMIT = 0.02


def read_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit(f"CORRELATION FAIL: {path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, slack = line.rstrip("\n").split("\t")
            slacks[pin] = float(slack)
    if not slacks:
        raise SystemExit(f"CORRELATION FAIL: no endpoint in {path}")
    return slacks


def main():
    period, reference_path, checked, prefix = float(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
    rows = [argument.rsplit("=", 1) for argument in sys.argv[5:]]
    limit = LIMIT * period
    reference = read_slacks(reference_path)
    worst = sorted(reference, key=reference.get)[:ENDPOINTS]

    table = [".. list-table::", "   :header-rows: 1", "",
             "   * - parasitics", "     - WNS (ns)",
             "     - mean deviation (ns)", "     - mean absolute deviation (ns)",
             "     - largest deviation (ns)", f"     - within {limit * 1e3:.0f} ps",
             "   * - sign-off recipe, plain session",
             f"     - {min(reference.values()):.3f}", "     - 0", "     - 0", "     - 0",
             f"     - {ENDPOINTS}"]
    detail = [["label", "endpoint", "signoff_ns", "flow_ns", "deviation_ns"]]
    verdict = None
    for label, path in rows:
        slacks = read_slacks(path)
        missing = [pin for pin in worst if pin not in slacks]
        if missing:
            raise SystemExit(f"CORRELATION FAIL: {label} lacks {len(missing)} endpoints, {missing[0]} first")
        deviation = [slacks[pin] - reference[pin] for pin in worst]
        largest = max(deviation, key=abs)
        inside = sum(abs(value) <= limit for value in deviation)
        table += [f"   * - {label}", f"     - {min(slacks.values()):.3f}",
                  f"     - {sum(deviation) / len(deviation):+.3f}",
                  f"     - {sum(map(abs, deviation)) / len(deviation):.3f}",
                  f"     - {largest:+.3f}", f"     - {inside}"]
        detail += [[label, pin, f"{reference[pin]:.4f}", f"{slacks[pin]:.4f}", f"{slacks[pin] - reference[pin]:+.4f}"]
                   for pin in worst]
        print(f"{label}: WNS {min(slacks.values()):.3f} ns, mean deviation {sum(deviation) / len(deviation):+.3f} ns, "
              f"largest {largest:+.3f} ns, {inside} of {len(worst)} within {limit * 1e3:.0f} ps")
        if label == checked:
            verdict = inside == len(worst)

    open(prefix + ".rst", "w").write("\n".join(table) + "\n")
    with open(prefix + ".csv", "w", newline="") as handle:
        csv.writer(handle).writerows(detail)
    print(f"sign-off recipe: WNS {min(reference.values()):.3f} ns, worst {len(worst)} endpoints from "
          f"{reference[worst[0]]:.3f} to {reference[worst[-1]]:.3f} ns")
    if verdict is None:
        raise SystemExit(f"CORRELATION FAIL: no row labelled {checked}")
    if not verdict:
        raise SystemExit(f"CORRELATION FAIL: {checked} is off by more than {limit * 1e3:.0f} ps")
    print(f"CORRELATION PASS: {checked} within {limit * 1e3:.0f} ps on all {len(worst)} endpoints")


if __name__ == "__main__":
    main()
