# Routed wire length by layer and via cuts by cut layer for every net with wires.
# Run as: openroad -python -no_splash -no_init -exit wires.py ODB OUT.tsv
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-2])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()

routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]

# a via with several cuts counts as the fraction of one cut that its resistance is
via_weight = {}


def weigh(via):
    name = via.getName()
    if name not in via_weight:
        counts = {}
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "CUT":
                counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
        layer, count = next(iter(counts.items()))
        via_weight[name] = (layer, 1.0 / count)
    return via_weight[name]


with open(sys.argv[-1], "w") as out:
    out.write("\t".join(["net", "type"] + routing + cuts) + "\n")
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(routing, 0.0)
        vias = dict.fromkeys(cuts, 0.0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    layer, weight = weigh(via)
                    vias[layer] += weight
                else:
                    span = abs((box.xMax() - box.xMin()) - (box.yMax() - box.yMin()))
                    length[box.getTechLayer().getName()] += span / dbu
        row = [net.getName(), net.getSigType()]
        row += ["%.3f" % length[name] for name in routing]
        row += ["%.3f" % vias[name] for name in cuts]
        out.write("\t".join(row) + "\n")
