# A small picture of a GDS for the README and the run records, with the signal and supply metals only.
# klayout -zz -r flow/lib/layout_picture.py -rd gds=build/flow/final.gds -rd png=runs/NAME.png
import pya

COLOURS = {  # (layer, datatype) of the kit's drawing layers
    (10, 0): 0x1F77B4,   # Metal2
    (30, 0): 0xD62728,   # Metal3
    (50, 0): 0x2CA02C,   # Metal4
    (67, 0): 0xFF7F0E,   # Metal5
    (126, 0): 0x9467BD,  # TopMetal1
    (134, 0): 0x8C564B,  # TopMetal2
    (39, 0): 0xE377C2,   # seal ring and passivation edge
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in COLOURS
    if key in COLOURS:
        properties.fill_color = COLOURS[key]
        properties.frame_color = COLOURS[key]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png, 720, 600)
