"""Per-net totals from a SPEF: ground and coupling capacitance (pF) and wire resistance (ohm)."""

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_totals(path):
    """Return {net: (ground, coupling, resistance)}, scaled by the file's own units."""
    names = {}
    totals = {}
    cap_unit = res_unit = 1.0
    section = None
    net = None
    ground = coupling = resistance = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*C_UNIT":
                    cap_unit = float(words[1]) * UNITS[words[2]]
                elif key == "*R_UNIT":
                    res_unit = float(words[1]) * UNITS[words[2]]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    section = None
                    net = plain(names.get(words[1], words[1]))
                    ground = coupling = resistance = 0.0
                elif key in ("*CAP", "*RES", "*CONN"):
                    section = key
                elif key == "*END":
                    totals[net] = (ground * cap_unit, coupling * cap_unit, resistance * res_unit)
                    section = None
                elif section == "map" and key[1:].isdigit():
                    names[key] = words[1]
                else:
                    section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "*CAP":
                if len(words) == 3:
                    ground += float(words[2])
                else:
                    coupling += float(words[3])
            elif section == "*RES":
                resistance += float(words[3])
    return totals
