import pya

layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
taken_datatypes = (0, 2, 22, 23, 24)
fill_datatype = 22
spacing = 0.42
seal_clearance = 2.0
macro_clearance = 2.0
trans_clearance = 1.0
grid = 0.005
tile = 100.0

# Metal2 leaves its free space in narrow vertical channels between routes, where few 1.84 um squares fit.
# It takes vertical bars of 5 um, the widest of 2, 1.5 and 1 um (the kit's minimum) that a channel holds,
# then shorter ones, and each pass moves its origin until nothing more fits. The other layers pass the
# density rules with squares on one grid.
shapes = {
    "Metal1": [(1.0, 1.0)],
    "Metal2": [(2.0, 5.0), (1.5, 5.0), (1.0, 5.0), (1.0, 2.0), (1.0, 1.0)],
    "Metal3": [(1.0, 1.0)],
    "Metal4": [(1.0, 1.0)],
    "Metal5": [(1.0, 1.0)],
}
multiple_origins = {"Metal2"}

# The pad cells leave Metal2 nearly empty (9% of their area, against about 80% on Metal3 to Metal5), so
# Metal2 is filled over them too. The kit's own metal fill does not keep out of them either.
pad_cells = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
kept_out_cells = ("RM_IHPSG13", "bondpad")
filled_over_pads = {"Metal2"}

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


def grid_above(value):
    return -(-value // um(grid)) * um(grid)


def fill_cell(fill_layout, number, width, height):
    cell = fill_layout.create_cell(f"{layer}_FILL_{width:g}x{height:g}")
    half = spacing / 2.0
    cell.shapes(fill_layout.layer(number, fill_datatype)).insert(
        pya.Box(um(half), um(half), um(half + width), um(half + height)))
    footprint = pya.Box(0, 0, um(width + spacing), um(height + spacing))
    return cell, footprint


def fill_layer():
    # inside the seal ring, without macros, bond pads and transistors
    seal = region_of(39, 0).merged()
    if seal.is_empty():
        raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
    inside = seal.holes().sized(-um(seal_clearance))
    if inside.is_empty():
        raise RuntimeError("the seal ring encloses no area")
    kept_out = pya.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(kept_out_cells) or (layer not in filled_over_pads and name.startswith(pad_cells)):
            kept_out.insert(inst.bbox())
    trans = region_of(26, 0).sized(um(trans_clearance))
    no_metal_fill = region_of(160, 0)
    free_base = inside - kept_out.sized(um(macro_clearance)) - trans - no_metal_fill

    # Each pass fills the free area of a tile that earlier passes left. A footprint holds its shape with half
    # a spacing round it and stays inside its tile, so shapes of other passes and tiles keep the spacing too.
    fill_layout = pya.Layout()
    fill_layout.dbu = dbu
    fill_top = fill_layout.create_cell(top.name)
    number = layers[layer]
    patterns = [fill_cell(fill_layout, number, width, height) for width, height in shapes[layer]]
    indexes = [layout.find_layer(number, datatype) for datatype in taken_datatypes]
    bounds = inside.bbox()
    left = grid_above(bounds.left)
    bottom = grid_above(bounds.bottom)
    free_area = 0.0
    y = bottom
    while y < bounds.top:
        x = left
        while x < bounds.right:
            box = pya.Box(x, y, min(x + um(tile), bounds.right), min(y + um(tile), bounds.top))
            near = box.enlarged(um(spacing), um(spacing))
            taken = pya.Region()
            for index in indexes:
                if index is not None:
                    taken += pya.Region(top.begin_shapes_rec_touching(index, near))
            free = (free_base & pya.Region(box)) - taken.sized(um(spacing / 2.0))
            free_area += free.area()
            for cell, footprint in patterns:
                if free.is_empty():
                    break
                remaining = pya.Region()
                if layer in multiple_origins:
                    fill_top.fill_region_multi(free, cell.cell_index(), footprint,
                                               pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                                               pya.Vector(0, 0), remaining, pya.Box())
                else:
                    fill_top.fill_region(free, cell.cell_index(), footprint, None, remaining)
                free = remaining
            x += um(tile)
        y += um(tile)

    count = 0
    filled_area = 0.0
    for inst in fill_top.each_inst():
        count += inst.size()
        filled_area += inst.size() * inst.cell.bbox().area()
    print(f"metal fill: {layer} {count} shapes, {filled_area * dbu * dbu / 1e6:.3f} mm2 in "
          f"{free_area * dbu * dbu / 1e6:.3f} mm2 of free area")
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
