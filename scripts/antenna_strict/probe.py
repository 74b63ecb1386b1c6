# Writes the strict antenna check's probe layouts (scripts/antenna_strict/run.sh --probe):
# a gate joined through a contact and Via1 to Via3 to a 300 um Metal4 strip, 0.5 um wide,
# for a ratio of about 300 on Metal4, alone (bad.gds) and with an n+ diode on its Metal1
# (good.gds).
# klayout -b -r probe.py -rd out=FOLDER
import os

import klayout.db as db

out = globals().get("out") or os.environ.get("PROBE_OUT", ".")
UM = 1000


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(int(x0 * UM), int(y0 * UM), int(x1 * UM), int(y1 * UM)))


for name, diode in (("bad", False), ("good", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")
    layer = {key: layout.layer(*number) for key, number in {
        "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
        "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0), "via3": (49, 0), "metal4": (50, 0)}.items()}
    # a 1 um by 0.5 um gate, its poly running out over field oxide to a contact
    box(top, layer["activ"], 0, 0, 2, 1)
    box(top, layer["gatpoly"], 0.75, -0.5, 1.25, 3)
    box(top, layer["cont"], 0.92, 2.3, 1.08, 2.46)
    box(top, layer["metal1"], 0.7, 2.1, 1.3, 2.7)
    # Via1 to Via3 stacked on the contact, then the strip
    for via, metal in (("via1", "metal2"), ("via2", "metal3"), ("via3", "metal4")):
        box(top, layer[via], 0.905, 2.305, 1.095, 2.495)
        box(top, layer[metal], 0.7, 2.1, 1.3, 2.7)
    box(top, layer["metal4"], 0.75, 2.1, 1.25, 302.1)
    if diode:
        # n+ active beside the gate, joined on Metal1
        box(top, layer["activ"], 3, 1.8, 5, 3)
        box(top, layer["cont"], 3.92, 2.32, 4.08, 2.48)
        box(top, layer["metal1"], 0.7, 2.1, 4.3, 2.7)
    layout.write(os.path.join(out, name + ".gds"))
