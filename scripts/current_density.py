# usage: openroad -python -exit scripts/current_density.py DATABASE IR_FOLDER POWER_TSV [TECH_LEF]
# IR_FOLDER is the ir folder of a sign-off run, with its NET.current.csv files, and POWER_TSV
# the power of each instance (power/instances.tsv) from the same run

import bisect
import csv
import glob
import os
import re
import sys

import odb

# the power run is the peak workload, and the target is set at 1.25 times peak power
SCALE = 1.25
VOLTS = 1.2
SHARE = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
REPORTED = 10
PAD_CELLS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss"}
PAD_NOTE = ("the supply pad cells themselves are not judged, because the analysis joins a pad cell's pins without "
            "resistance, so its metal from the bond pad to its rails carries no segment, and the kit's I/O "
            "documentation (the sg13g2_io library notes, its cell library datasheets and its drive strength "
            "simulation) rates only the output drivers and gives no current for sg13g2_IOPadVdd or sg13g2_IOPadVss")


def fail(text):
    print(f"CURRENT DENSITY FAIL: {text}")
    sys.exit(1)


def read_limits(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if name in limits:
            continue
        match = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*;(?:\s*TABLEENTRIES[^;]*;)?)", body)
        if not match:
            continue
        words = match.group(1).replace(";", " ; ").split()
        try:
            if words[0] in ("WIDTH", "CUTAREA"):
                end = words.index(";")
                keys = [float(word) for word in words[1:end]]
                if words[end + 1] != "TABLEENTRIES":
                    raise ValueError
                values = [float(word) for word in words[end + 2:words.index(";", end + 1)]]
                if not keys or len(keys) != len(values) or keys != sorted(keys):
                    raise ValueError
                limits[name] = (words[0], keys, values)
            else:
                limits[name] = (None, [], [float(words[0])])
        except (ValueError, IndexError):
            fail(f"{path}: DCCURRENTDENSITY of {name} is not understood: {match.group(1).strip()}")
    return limits


# between the entries of a WIDTH or CUTAREA table the limit is interpolated,
# and beyond its ends it is held
def limit_for(entry, key):
    table, keys, values = entry
    if table is None or key <= keys[0]:
        return values[0]
    if key >= keys[-1]:
        return values[-1]
    index = bisect.bisect_right(keys, key)
    share = (key - keys[index - 1]) / (keys[index] - keys[index - 1])
    return values[index - 1] + share * (values[index] - values[index - 1])


def bins_of(box, dbu):
    step = round(BIN_UM * dbu)
    for x in range(box[0] // step, box[2] // step + 1):
        for y in range(box[1] // step, box[3] // step + 1):
            yield x, y


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# supply pad cells of the net with the bond pad that feeds each, and the side of the core
def supply_pads(block, net_name):
    core = block.getCoreArea()
    bond_pads = []
    pads = []
    for iterm in block.findNet(net_name).getITerms():
        inst = iterm.getInst()
        box = inst.getBBox()
        rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if inst.getMaster().getName().startswith("bondpad"):
            bond_pads.append(rectangle)
        elif PAD_CELLS.get(inst.getMaster().getName()) == iterm.getMTerm().getName():
            side = ("west" if box.xMax() <= core.xMin() else "east" if box.xMin() >= core.xMax()
                    else "south" if box.yMax() <= core.yMin() else "north")
            pads.append((inst.getName(), side, rectangle))
    found = []
    for name, side, pad in pads:
        touching = [bond for bond in bond_pads if bond[0] <= pad[2] and pad[0] <= bond[2] and bond[1] <= pad[3] and pad[1] <= bond[3]]
        if len(touching) != 1:
            fail(f"pad {name} touches {len(touching)} bond pads of {net_name}")
        found.append((name, side, touching[0]))
    return found


# The width is taken across the current, at the narrowest point of the segment. A segment
# that runs through several shapes, such as a pad ring rail through pads and fillers, gets
# at each point the widest shape there, and a gap without metal gives None.
def cross_width(boxes, first, second):
    along = 0 if abs(second[0] - first[0]) >= abs(second[1] - first[1]) else 1
    across = 1 - along
    low, high = sorted((first[along], second[along]))
    side_low, side_high = sorted((first[across], second[across]))
    near = [box for box in boxes if box[along] <= high and box[along + 2] >= low
            and box[across] <= side_high and box[across + 2] >= side_low]
    if low == high:
        widths = [box[across + 2] - box[across] for box in near]
        return max(widths) if widths else None
    edges = {low, high}
    for box in near:
        edges.update(edge for edge in (box[along], box[along + 2]) if low < edge < high)
    edges = sorted(edges)
    narrowest = None
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) / 2
        widths = [box[across + 2] - box[across] for box in near if box[along] <= middle <= box[along + 2]]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def file_shape(shapes, key, box, dbu):
    for place in bins_of(box, dbu):
        shapes.setdefault((key, place), []).append(box)


# wires and pins by layer, the grid's own wires again by layer, the row cells' supply pins
# with their instances by layer, and vias by their two metal layers
def read_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        fail(f"the database has no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    wires, grid, cell_pins, vias = {}, {}, {}, {}
    for wire in net.getSWires():
        for box in wire.getWires():
            rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if not box.isVia():
                file_shape(wires, box.getTechLayer().getName(), rectangle, dbu)
                file_shape(grid, box.getTechLayer().getName(), rectangle, dbu)
                continue
            via = box.getTechVia() or box.getBlockVia()
            cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            if not cuts:
                fail(f"via {via.getName()} on {net_name} has no cut")
            cut_area = (cuts[0].xMax() - cuts[0].xMin()) * (cuts[0].yMax() - cuts[0].yMin()) / dbu ** 2
            pair = frozenset((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            file_shape(vias, pair, [*rectangle, cuts[0].getTechLayer().getName(), len(cuts), cut_area, 0], dbu)
            x, y = box.getViaXY()
            for shape in via.getBoxes():
                if shape.getTechLayer().getType() == "ROUTING":
                    metal = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                    file_shape(wires, shape.getTechLayer().getName(), metal, dbu)
                    file_shape(grid, shape.getTechLayer().getName(), metal, dbu)

    # the solver also runs current through the supply pins of cells, macros and pads
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        row_cell = iterm.getInst().getMaster().getType().startswith("CORE")
        name = iterm.getInst().getName().replace("\\", "")
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                rectangle = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
                file_shape(wires, box.getTechLayer().getName(), rectangle, dbu)
                if row_cell:
                    file_shape(cell_pins, box.getTechLayer().getName(), (*rectangle, name), dbu)
    return wires, grid, cell_pins, vias


# The solver puts nodes on the row cells' supply pins as well as on the rails, and strings a
# rail's nodes through the pin nodes beside it, so the rail's current runs through links that
# end on a pin's finger off the rail (route 6: 0.155 mA through a 0.26 um finger of one
# sg13g2_buf_4, gain5185, whose own power is 0.78 uW, that is 0.65 uA). A row cell's supply
# pin meets one rail only, so in the layout its metal off the rail carries that cell's own
# current and no more. A link with an end on a row cell's pin and on no grid wire is judged
# with the lesser of its current and the largest own current (power over the supply voltage,
# times the scale) of the row cells whose pins hold that end, at the narrowest metal along
# it. A macro's or a pad's pins, which can carry the grid's current in parallel with it, are
# judged with the solver's current.
def own_current_cap(layer, ends, grid, cell_pins, currents, dbu):
    cap = None
    for point in ends:
        place = (point[0] // round(BIN_UM * dbu), point[1] // round(BIN_UM * dbu))
        if any(inside(point, box) for box in grid.get((layer, place), [])):
            continue
        owners = {pin[4] for pin in cell_pins.get((layer, place), []) if inside(point, pin)}
        if not owners:
            continue
        for owner in owners:
            if owner not in currents:
                fail(f"the power report has no instance {owner}")
        largest = max(currents[owner] for owner in owners)
        cap = largest if cap is None else max(cap, largest)
    return cap


def read_currents(path, volts):
    currents = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header is None or header[0] != "instance" or "total_w" not in header:
            fail(f"{path}: the header is not instance ... total_w")
        column = header.index("total_w")
        for number, row in enumerate(rows, start=2):
            try:
                currents[row[0]] = float(row[column]) / volts * 1e3 * SCALE
            except (ValueError, IndexError):
                fail(f"{path}:{number}: not an instance's power: {' '.join(row)}")
    if not currents:
        fail(f"{path} holds no instance")
    return currents


def main():
    if len(sys.argv) < 4:
        fail("usage: current_density.py DATABASE IR_FOLDER POWER_TSV [TECH_LEF]")
    database, folder, power = sys.argv[1], sys.argv[2], sys.argv[3]
    lef = sys.argv[4] if len(sys.argv) > 4 else os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    for path in (database, lef, power):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    files = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
    if not files:
        fail(f"{folder} holds no NET.current.csv")

    limits = read_limits(lef)
    if not limits:
        fail(f"{lef} gives no DCCURRENTDENSITY")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    step = round(BIN_UM * dbu)

    currents = read_currents(power, VOLTS)
    worst = {}
    capped = 0
    unmatched = []
    pad_currents = []
    for path in files:
        net_name = os.path.basename(path)[:-len(".current.csv")]
        wires, grid, cell_pins, vias = read_shapes(block, net_name)
        pads = supply_pads(block, net_name)
        fed = [0.0] * len(pads)
        segments = []
        with open(path) as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                fail(f"{path}: the header is not {','.join(HEADER)}")
            for number, row in enumerate(rows, start=2):
                try:
                    first = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                    second = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                    milliamperes = abs(float(row[6])) * 1e3 * SCALE
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: not a segment: {','.join(row)}")
                if len(row) != 7:
                    fail(f"{path}:{number}: not a segment: {','.join(row)}")
                segments.append((number, row[0], first, row[3], second, milliamperes))
                for index, (name, side, bond) in enumerate(pads):
                    if inside(first, bond) != inside(second, bond):
                        fed[index] += milliamperes
        if not segments:
            fail(f"{path} holds no segment")
        pad_currents += [(net_name, name, side, current) for (name, side, bond), current in zip(pads, fed)]

        # the solver may split a via array into several segments, so each via's cuts are
        # shared among the segments that pass through it
        matched = []
        for number, layer, first, other, second, milliamperes in segments:
            key = (first[0] // step, first[1] // step)
            where = f"{net_name} {layer} ({first[0] / dbu:g}, {first[1] / dbu:g})"
            if layer == other:
                span = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
                shapes = {id(box): box for place in bins_of(span, dbu) for box in wires.get((layer, place), [])}
                width = cross_width(shapes.values(), first, second)
                if width is None:
                    unmatched.append(f"{where} to ({second[0] / dbu:g}, {second[1] / dbu:g}): no wire or pin")
                    continue
                width /= dbu
                kind = "um wide"
                cap = own_current_cap(layer, (first, second), grid, cell_pins, currents, dbu)
                if cap is not None and cap < milliamperes:
                    milliamperes = cap
                    capped += 1
                    kind = "um wide, a row cell's pin at its own current"
                matched.append((layer, milliamperes / width, "mA/um", width, f"{width:g} {kind}", where))
            else:
                # the solver joins the nearest nodes of the two layers, which need not lie on the via
                pair = frozenset((layer, other))
                span = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
                middle = ((span[0] + span[2]) / 2, (span[1] + span[3]) / 2)
                found = [via for via in vias.get((pair, key), []) + vias.get((pair, (second[0] // step, second[1] // step)), [])
                         if via[0] <= span[2] and span[0] <= via[2] and via[1] <= span[3] and span[1] <= via[3]]
                if not found:
                    unmatched.append(f"{where} to {other} ({second[0] / dbu:g}, {second[1] / dbu:g}): no via")
                    continue
                via = min(found, key=lambda entry: abs((entry[0] + entry[2]) / 2 - middle[0]) + abs((entry[1] + entry[3]) / 2 - middle[1]))
                via[7] += 1
                matched.append((via, milliamperes, "mA per cut", via[6], None, where))

        for layer, density, unit, key_value, detail, where in matched:
            if detail is None:
                via = layer
                layer = via[4]
                density = density * via[7] / via[5]
                detail = f"{via[5]} cuts over {via[7]} segments"
            if layer not in limits:
                unmatched.append(f"{where}: {layer} has no DCCURRENTDENSITY")
                continue
            ratio = density / limit_for(limits[layer], key_value)
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, density, unit, detail, where)

    print(f"currents scaled by {SCALE}, limit {SHARE * 100:.0f}% of DCCURRENTDENSITY AVERAGE in {lef}")
    print(f"{'layer':<10} {'worst':>8}  {'density':>12}  at")
    for layer in sorted(worst):
        ratio, density, unit, detail, where = worst[layer]
        verdict = "" if ratio <= SHARE else "  over"
        print(f"{layer:<10} {100 * ratio:7.1f}%  {density:8.4f} {unit}, {detail}, {where}{verdict}")
    print(f"{capped} links on a row cell's pin off the grid judged at the cell's own current, below the solver's")
    for net_name, name, side, current in pad_currents:
        print(f"pad {name} ({net_name}, {side} side) {current:.1f} mA")
    print(f"note: {PAD_NOTE}")
    if unmatched:
        for text in unmatched[:REPORTED]:
            print(f"unmatched: {text}")
        fail(f"{len(unmatched)} segments match no wire, via or limit")
    if not worst:
        fail("no segment was judged")
    over = [layer for layer in worst if worst[layer][0] > SHARE]
    if over:
        fail(f"over {SHARE * 100:.0f}% on {', '.join(sorted(over))}")
    print(f"CURRENT DENSITY PASS: worst {100 * max(entry[0] for entry in worst.values()):.1f}%")


main()
