import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

def box(x0, y0, x1, y1):
    return pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

# inside the seal ring, clear of every cell
die = top.bbox()
inner = pya.Region(die.enlarged(-round(float(seal_margin) / dbu), -round(float(seal_margin) / dbu)))
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell.name != "sealring" and not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells.merge()

# the dose monitor's keep-out takes no fill up to Metal5
with open(keepout_file) as handle:
    x0, y0, x1, y1 = (float(value) for value in handle.read().split())
keepout = box(x0, y0, x1, y1)

# 1.5 um covers the largest Activ and GatPoly filler spacing (AFil.i) to anything inside a
# cell or the seal ring
margin = round(1.5 / dbu)
free = inner.sized(-margin) - cells.sized(margin) - pya.Region(keepout)

# Activ filler at the kit's size and spacing, crossed by a GatPoly filler strip that ends
# 0.4 um past the Activ (GFil.j asks 0.18) and keeps 0.8 um to the next strip (GFil.c),
# since the cells alone fall short of both global densities
cell = layout.create_cell("front_end_fill")
cell.shapes(layout.layer(1, 22)).insert(box(0.8, 0.8, 4.2, 4.2))
cell.shapes(layout.layer(5, 22)).insert(box(0.4, 1.1, 4.6, 3.9))
top.fill_region(free, cell.cell_index(), box(0, 0, 5.0, 5.0), pya.Point(0, 0))
placed = sum(max(instance.na, 1) * max(instance.nb, 1) for instance in top.each_inst() if instance.cell_index == cell.cell_index())
print(f"front_end_fill: {placed} tiles, Activ {placed * 3.4 * 3.4 / 1e6:.3f} mm2, GatPoly {placed * 4.2 * 2.8 / 1e6:.3f} mm2")

for layer in (1, 5, 8, 10, 30, 50, 67):
    top.shapes(layout.layer(layer, 23)).insert(keepout)

layout.write(output_file)
