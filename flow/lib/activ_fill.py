# The kit's Activ and GatPoly fill runs flat over every cell of the chip and had not finished after
# 27 minutes, so it runs here on a stand-in that holds only the seal ring and the outline of every
# placed instance as a no-fill area, and the fill cells it makes are added to the real top cell. The
# kit's macro reads the layout shown in a view, so it takes two runs:
#   klayout -zz -r activ_fill.py -rd step=keepout -rd input=IN.gds -rd work=DIR
#   klayout -n sg13g2 -zz -r activ_fill.py -rd step=fill -rd input=IN.gds -rd output=OUT.gds -rd work=DIR DIR/activ_keepout.gds
import os
import pathlib

import pya

keepout_margin = 1.5
stand_in_path = os.path.join(work, "activ_keepout.gds")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# layers that the kit's fill keeps its distance from
front_end = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (46, 21)]


def holds_any(cell_index, layers):
    cell = layout.cell(cell_index)
    return any(not cell.bbox_per_layer(layer).empty() for layer in layers)


if step == "keepout":
    edge_seal = layout.layer(39, 0)
    seal = pya.Region(top.begin_shapes_rec(edge_seal)).merged()

    # outlines of the instances with front-end shapes, which leaves out vias, metal fill and the seal ring
    front_end_layers = [layout.layer(layer, datatype) for layer, datatype in front_end]
    seal_cells = set()
    front_end_cells = {}
    keepout = pya.Region()
    for inst in top.each_inst():
        index = inst.cell_index
        if index not in front_end_cells:
            front_end_cells[index] = holds_any(index, front_end_layers)
            if holds_any(index, [edge_seal]):
                seal_cells.add(index)
        if front_end_cells[index] and index not in seal_cells:
            keepout.insert(inst.bbox())
    keepout = keepout.sized(int(round(keepout_margin / layout.dbu))).merged()
    print(f"activ fill: keep-out of {keepout.area() * layout.dbu ** 2 / 1e6:.3f} mm2 inside a seal ring of "
          f"{seal.bbox().to_dtype(layout.dbu)}")

    # the seal ring keeps its own front-end shapes, which the kit's fill spaces itself from
    stand_in = pya.Layout()
    stand_in.dbu = layout.dbu
    stand_in_top = stand_in.create_cell(top.name)
    stand_in_top.shapes(stand_in.layer(39, 0)).insert(seal)
    for (layer, datatype), index in zip(front_end, front_end_layers):
        for inst in top.each_inst():
            if inst.cell_index in seal_cells:
                shapes = pya.Region(layout.cell(inst.cell_index).begin_shapes_rec(index)).transformed(inst.cplx_trans)
                stand_in_top.shapes(stand_in.layer(layer, datatype)).insert(shapes)
    for layer, datatype in ((1, 23), (5, 23)):
        stand_in_top.shapes(stand_in.layer(layer, datatype)).insert(keepout)
    pathlib.Path(work).mkdir(parents=True, exist_ok=True)
    stand_in.write(stand_in_path)

elif step == "fill":
    fill_macro = (pathlib.Path(os.environ["PDK_ROOT"]) / os.environ["PDK"] /
                  "libs.tech/klayout/tech/macros/sg13g2_filler_ActGatP.lym")
    pya.Macro(str(fill_macro)).run()
    filled_top = pya.CellView.active().layout().top_cell()

    # fill cells into the real top cell
    fill_cells = {}
    count = 0
    for inst in filled_top.each_inst():
        name = inst.cell.name
        if name not in fill_cells:
            target = layout.create_cell(name)
            target.copy_shapes(inst.cell)
            fill_cells[name] = target.cell_index()
        array = inst.cell_inst.dup()
        array.cell_index = fill_cells[name]
        top.insert(array)
        count += array.size()
    print(f"activ fill: {count} fill cells of {', '.join(sorted(fill_cells))}")
    layout.write(output)

else:
    raise ValueError(f"unknown step {step}")
