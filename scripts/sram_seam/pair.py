import sys

import klayout.db as db

# usage: klayout -b -r pair.py -rd macro_gds=GDS -rd seam=UM -rd output=OUT.gds
layout = db.Layout()
layout.dbu = 0.001
layout.read(macro_gds)
macro = layout.cell("RM_IHPSG13_1P_256x64_c2_bm_bist")
# the LEF outline, which the floorplan places by
height = 118.78

# R0 below, MX above, top edges facing across the seam as in the floorplan
top = layout.create_cell("TOP")
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
top.insert(db.DCellInstArray(macro.cell_index(),
                             db.DTrans(db.DTrans.M0, db.DVector(0, 2 * height + float(seam)))))
layout.write(output)
