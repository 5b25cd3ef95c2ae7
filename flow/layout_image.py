import os

import pya

design = pya.Layout()
design.read(os.environ["FLOW_GDS"])
top = design.top_cell()

view = pya.LayoutView()
view.show_layout(design, False)
view.clear_layers()

# routing layers of the top cell only, the last drawn on top; cells show as frames
style = [
    ((10, 0), 0x3050d0, 1),
    ((30, 0), 0xc03030, 1),
    ((50, 0), 0x30a030, 1),
    ((67, 0), 0xd08000, 1),
    ((126, 0), 0x808080, 2),
    ((134, 0), 0xb0b0b0, 2),
]
for (layer, datatype), colour, pattern in style:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d" % (layer, datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-color", "#404040")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 900, 600)
