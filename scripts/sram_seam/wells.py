import math
import sys

import klayout.db as db

# usage: klayout -b -r wells.py -rd macro_gds=GDS
# Where the SRAM's NWell (31/0) ends against the LEF outline at each horizontal edge, and
# the seam that this leaves for NW.b1 (the plan's Floorplan section). Prints the figures
# and "WELLS FAIL" when it cannot read them.
NW_B1 = 1.8
MARGIN = 0.2
HEIGHT = 118.78  # the LEF outline, which the floorplan places by
GRID = 0.005

layout = db.Layout()
layout.read(macro_gds)  # noqa: F821 (set by -rd)
cell = layout.cell("RM_IHPSG13_1P_256x64_c2_bm_bist")
layer = layout.find_layer(31, 0)
if cell is None or layer is None:
    print("WELLS FAIL: no SRAM cell or no NWell layer in the layout")
    sys.exit(1)
wells = db.Region(cell.begin_shapes_rec(layer)).merged()
if wells.is_empty():
    print("WELLS FAIL: the SRAM has no NWell")
    sys.exit(1)
box = wells.bbox().to_dtype(layout.dbu)
# positive: the wells stay inside the outline by that much; negative: they stand beyond it
top_inside = round(HEIGHT - box.top, 3)
bottom_inside = round(box.bottom, 3)
strips = [polygon.bbox().to_dtype(layout.dbu) for polygon in wells.each()
          if polygon.bbox().top * layout.dbu > HEIGHT - 1.0]
widths = sorted({round(strip.width(), 3) for strip in strips})
print(f"NWell at the top (array) edge: {top_inside} um inside the outline, {len(strips)} strips "
      f"reach within 1 um of it, widths {widths} um")
print(f"NWell at the bottom (pin) edge: {bottom_inside} um inside the outline")
# top edge to top edge: the facing wells stand the seam plus both insets apart
seam = NW_B1 + MARGIN - 2 * max(top_inside, 0.0)
# each SRAM stands half the seam from the band edge, on the placement grid
seam = 2 * GRID * math.ceil(round(seam / (2 * GRID), 6))
print(f"seam for NW.b1 {NW_B1} um with a {MARGIN} um margin: {seam:.3f} um")
