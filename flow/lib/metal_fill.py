# Metal fill of Metal1 to Metal5
# The kit's metal fill keeps 1.5 to 2 um between its squares, which left every 800 um window of the core
# at 13% to 24% on Metal2 to Metal5 (sign-off of run r12f), under the 25% that MxFil.h asks, and a second
# pass in the gaps that it left still gave 20% to 24.9% (kit's density deck on run r12g). This fill takes
# its place: 1 um squares at 0.42 um from each other and from every drawn shape of the layer, the
# smallest spacing that the kit's own fill allows. Macros, pads and the seal ring are kept out. A layer
# takes about ten minutes, so each runs on its own into a layout of fill alone, and a last step adds them
# to the chip:
#   klayout -zz -r metal_fill.py -rd step=fill -rd layer=Metal2 -rd input=IN.gds -rd output=FILL.gds
#   klayout -zz -r metal_fill.py -rd step=merge -rd input=IN.gds -rd fills="FILL.gds ..." -rd output=OUT.gds
import pya

layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
drawn_datatype = 0
fill_datatype = 22
nofill_datatype = 23
square = 1.0
spacing = 0.42
trans_clearance = 1.0
kept_out_cells = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def region_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def um(value):
    return int(round(value / dbu))


def fill_layer():
    # the area inside the seal ring, without macros and pads
    seal = region_of(39, 0)
    if seal.is_empty():
        raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
    inside = pya.Region(seal.bbox().enlarged(-um(50.0), -um(50.0)))
    kept_out = pya.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(kept_out_cells):
            kept_out.insert(inst.bbox())
    trans = region_of(26, 0).sized(um(trans_clearance))
    no_metal_fill = region_of(160, 0)
    free_base = inside - kept_out.sized(um(2.0)) - trans - no_metal_fill

    # in tiles, each footprint inside its tile and each square half a spacing inside its footprint, so that
    # squares of neighbouring tiles keep the spacing too
    pitch = square + spacing
    offset = spacing / 2.0
    tile = 100.0
    footprint = pya.Box(0, 0, um(pitch), um(pitch))
    origin = None
    bounds = inside.bbox()
    fill_layout = pya.Layout()
    fill_layout.dbu = dbu
    fill_top = fill_layout.create_cell(top.name)
    number = layers[layer]
    cell = fill_layout.create_cell(f"{layer}_DENSE_FILL")
    cell.shapes(fill_layout.layer(number, fill_datatype)).insert(
        pya.Box(um(offset), um(offset), um(offset + square), um(offset + square)))
    indexes = [layout.find_layer(number, datatype) for datatype in (drawn_datatype, fill_datatype, nofill_datatype)]
    area = 0.0
    y = bounds.bottom
    while y < bounds.top:
        x = bounds.left
        while x < bounds.right:
            box = pya.Box(x, y, min(x + um(tile), bounds.right), min(y + um(tile), bounds.top))
            near = box.enlarged(um(spacing), um(spacing))
            taken = pya.Region()
            for index in indexes:
                if index is not None:
                    taken += pya.Region(top.begin_shapes_rec_touching(index, near))
            free = (free_base & pya.Region(box)) - taken.sized(um(spacing - offset))
            if not free.is_empty():
                area += free.area()
                fill_top.fill_region(free, cell.cell_index(), footprint, origin)
            x += um(tile)
        y += um(tile)
    squares = sum(inst.size() for inst in fill_top.each_inst())
    print(f"metal fill: {layer} {squares} squares in {area * dbu * dbu / 1e6:.3f} mm2 of free area")
    fill_layout.write(output)


if step == "fill":
    if layer not in layers:
        raise ValueError(f"no fill for layer {layer}")
    fill_layer()
elif step == "merge":
    for path in fills.split():
        layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError("the fill layouts brought a second top cell")
    layout.write(output)
else:
    raise ValueError(f"unknown step {step}")
