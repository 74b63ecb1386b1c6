import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# inside the seal ring, clear of the dose monitor's keep-out
die = top.bbox()
margin = um(float(seal_margin))
with open(keepout_file) as handle:
    x0, y0, x1, y1 = (um(float(value)) for value in handle.read().split())
allowed = pya.Region(die.enlarged(-margin, -margin)) - pya.Region(pya.Box(x0, y0, x1, y1))

# Fill is cut out of the free space along a fixed 5 um grid, so no piece is wider than the
# kit's 5 um and pieces in neighbouring grid cells keep at least the cut width apart. Between
# routes the cuts are at the filler space, which leaves the core windows well above their
# minimum. Open ground gets wider cuts to stay clear of the global and local maximum.
pitch = um(5.0)


def grid(width):
    lines = pya.Region()
    for x in range(die.left, die.right + pitch, pitch):
        lines.insert(pya.Box(x - width, die.bottom - pitch, x, die.top + pitch))
    for y in range(die.bottom, die.top + pitch, pitch):
        lines.insert(pya.Box(die.left - pitch, y - width, die.right + pitch, y))
    return lines


def region_of(layers):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


fine_cuts = grid(um(0.42))
trans = region_of([(26, 0)])
no_fill = region_of([(160, 0)])

# the pad cells carry little Metal2, so its open ground is filled denser to lift the die
layers = (("Metal1", 8, 2.0), ("Metal2", 10, 1.5), ("Metal3", 30, 2.0), ("Metal4", 50, 2.0), ("Metal5", 67, 2.0))

for name, layer, coarse_cut in layers:
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.tile_size(200.0, 200.0)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(10.0, 10.0)

    # the processor only refers to its inputs, so they are held until it has run
    coarse_cuts = grid(um(coarse_cut))
    blocked = region_of([(layer, 23), (layer, 24)]) + no_fill
    metal = []
    for datatype in (0, 2, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"metal{datatype}", layout, top.cell_index(), index)
            metal.append(f"metal{datatype}")
    processor.input("blocked", blocked)
    processor.input("trans", trans)
    processor.input("allowed", allowed)
    processor.input("fine_cuts", fine_cuts)
    processor.input("coarse_cuts", coarse_cuts)
    processor.var("reach", um(10.0))
    processor.var("clearance", um(0.42))
    processor.var("trans_clearance", um(1.0))
    processor.var("space", um(0.42))
    processor.var("half_width", um(0.5))
    processor.var("open_ground", um(2.5))
    filler = layout.layer(layer, 22)
    processor.output("fill", layout, top.cell_index(), filler)

    # The opening drops pieces under 1 um, but it leaves diagonal necks where two squares of
    # the opening overlap at a corner, and the odd pair closer than the filler space. Such
    # pieces are dropped. Beside the 45 degree edges of the seal ring and the pads the opening
    # reaches past the free space and the corners fall off the 5 nm grid, so pieces are clipped
    # to the free space and only rectilinear ones are kept.
    processor.queue("""
        var free = (allowed & _tile.sized(reach)) - (METAL).sized(clearance) - trans.sized(trans_clearance) - blocked;
        var wide = free.sized(-open_ground).sized(open_ground);
        var coarse = (wide - coarse_cuts).sized(-half_width).sized(half_width);
        var fine = (free - wide.sized(space) - fine_cuts).sized(-half_width).sized(half_width);
        var pieces = ((coarse + fine) & free).rectilinear;
        var faults = pieces.width_check(2 * half_width).polygons(1) + pieces.space_check(space).polygons(1);
        _output(fill, (pieces - pieces.interacting(faults)) & _tile)
    """.replace("METAL", " + ".join(metal)))
    processor.execute(f"{name} fill")

    count = top.shapes(filler).size()
    area = pya.Region(top.shapes(filler)).area() * dbu * dbu
    print(f"{name}: {count} fill shapes, {area / 1e6:.3f} mm2")

layout.write(output_file)
