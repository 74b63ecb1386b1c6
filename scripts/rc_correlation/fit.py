"""Fit the flow's estimate RC to the sign-off extraction of a routed design and write rc.tcl.

usage: fit.py WIRES.tsv EXTRACTED.spef STEINER.spef RULES RC_TCL SUMMARY.txt

WIRES.tsv comes from wires.py, EXTRACTED.spef is the nominal extraction (typical.spef of
extract_like_signoff), STEINER.spef is estimate_parasitics -placement with 1 kohm and 1 pF
per micron, so that each net's totals are its Steiner length.
"""
import csv
import sys

import numpy

from spef import plain, read_totals

SLOW = 1.12
FAST = 0.88
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def rules_resistance(path):
    """Wire resistance (ohm/um) of each metal at its first width, from the RESOVER tables."""
    found = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0] == "Metal" and words[2] == "RESOVER":
            level = int(words[1])
            if level not in found:
                found[level] = float(lines[number + 2].split()[3]) * 1e3
    return {METALS[level - 1]: value for level, value in found.items()}


def least_squares(matrix, target):
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return solution


def spread(predicted, actual, floor):
    """Median and 90th percentile of the relative error on nets above floor."""
    keep = actual > floor
    error = numpy.abs(predicted[keep] / actual[keep] - 1)
    return numpy.median(error), numpy.percentile(error, 90)


def main():
    wires_path, extracted_path, steiner_path, rules_path, rc_path, summary_path = sys.argv[1:7]
    extracted = read_totals(extracted_path)
    steiner = read_totals(steiner_path)
    rows = [row for row in csv.DictReader(open(wires_path), delimiter="\t")
            if plain(row["net"]) in extracted and plain(row["net"]) in steiner]
    columns = list(rows[0].keys())
    used = [name for name in columns if name in METALS and any(float(row[name]) > 0 for row in rows)]
    cuts = [name for name in columns if name in CUT_OHMS and any(float(row[name]) > 0 for row in rows)]

    length = numpy.array([[float(row[name]) for name in used] for row in rows])
    vias = numpy.array([[float(row[name]) for name in cuts] for row in rows])
    capacitance = numpy.array([sum(extracted[plain(row["net"])][:2]) for row in rows])
    resistance = numpy.array([extracted[plain(row["net"])][2] for row in rows])
    tree = numpy.array([steiner[plain(row["net"])][0] for row in rows])
    kinds = numpy.array([row["type"] for row in rows])

    # per layer, from the routed length
    layer_cap = least_squares(length, capacitance)
    both = least_squares(numpy.hstack([length, vias]), resistance)
    layer_res, via_res = both[:len(used)], both[len(used):]

    summary = [f"nets: {len(rows)} ({numpy.sum(kinds == 'CLOCK')} clock)",
               f"routed length: {length.sum() / 1e6:.3f} m, Steiner length: {tree.sum() / 1e6:.3f} m",
               "layer     length (m)  c (fF/um)  r (ohm/um)"]
    for index, name in enumerate(used):
        summary.append(f"{name:9} {length[:, index].sum() / 1e6:10.3f} {layer_cap[index] * 1e3:10.4f} {layer_res[index]:11.4f}")
    for index, name in enumerate(cuts):
        summary.append(f"{name:9} {vias[:, index].sum():10.0f} cuts, fitted {via_res[index]:.2f} ohm, sign-off {CUT_OHMS[name]} ohm")
    median, high = spread(length @ layer_cap, capacitance, 0.005)
    summary.append(f"layer fit, capacitance error on nets above 5 fF: median {median:.1%}, 90% {high:.1%}")
    median, high = spread(numpy.hstack([length, vias]) @ both, resistance, 100.0)
    summary.append(f"layer fit, resistance error on nets above 100 ohm: median {median:.1%}, 90% {high:.1%}")

    # per net kind, from the Steiner length of the placement estimate
    wire = {}
    for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        keep = (kinds == kind) & (tree > 0)
        span = tree[keep]
        cap = span @ capacitance[keep] / (span @ span)
        res = span @ resistance[keep] / (span @ span)
        wire[flag] = (res, cap)
        median, high = spread(span * cap, capacitance[keep], 0.005)
        summary.append(f"{flag} wire: c {cap * 1e3:.4f} fF/um, r {res:.4f} ohm/um, routed/Steiner length "
                       f"{length[keep].sum() / span.sum():.3f}, capacitance error median {median:.1%}, 90% {high:.1%}")

    # a metal without routed wire takes the rules' resistance and the lowest fitted layer's capacitance
    rules = rules_resistance(rules_path)
    values = {}
    for name in METALS[:5]:
        if name in used:
            values[name] = (layer_res[used.index(name)], layer_cap[used.index(name)])
        else:
            values[name] = (rules[name], layer_cap[0])
            summary.append(f"{name}: no routed wire, {rules[name]:.4f} ohm/um from the rules, capacitance of {used[0]}")

    def block(scale, corner):
        option = f" -corner {corner}" if corner else ""
        lines = []
        for name in METALS[:5]:
            res, cap = values[name]
            lines.append(f"set_layer_rc{option} -layer {name} -resistance {res * 1e-3:.4e} -capacitance {cap * scale:.4e}")
        for flag, (res, cap) in wire.items():
            lines.append(f"set_wire_rc{option} {flag} -resistance {res * 1e-3:.4e} -capacitance {cap * scale:.4e}")
        return lines

    text = [
        f"# Written by scripts/rc_correlation/fit.py, a least-squares fit of {len(rows)} routed nets to the",
        "# sign-off extraction (the kit's OpenRCX rules at nominal). Layers are fitted on routed length",
        "# and set_wire_rc on the placement estimate's Steiner length. Capacitance is scaled as sign-off",
        f"# scales it, {SLOW} for the slow corner here and {FAST} for the fast one below.",
        "# Metal1 carries no routed wire, so it takes the rules' resistance and Metal2's capacitance.",
        "",
        *block(SLOW, ""),
        "",
        "# sign-off's cut resistances, against a fit of " + ", ".join(f"{value:.1f}" for value in via_res) + " ohm",
    ]
    for name, ohms in CUT_OHMS.items():
        text.append(f"set_layer_rc -via {name} -resistance {ohms * 1e-3:.4e}")
    text += ["", "if {[sta::find_scene fast] ne \"NULL\"} {"]
    text += ["  " + line for line in block(FAST, "fast")]
    text += ["}", ""]
    open(rc_path, "w").write("\n".join(text))
    open(summary_path, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
