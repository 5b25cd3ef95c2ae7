import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/sg13g2_tech.lef",
                    platform + "/lef/sg13g2_stdcell.lef",
                    platform + "/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
design = pya.Layout()
design.read(os.environ["FLOW_DEF"], options)
top = design.top_cell()

# a flat picture: die, cells, srams and port pins
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("placed")
die = picture.layer(pya.LayerInfo(1, 0, "die"))
cells = picture.layer(pya.LayerInfo(2, 0, "cells"))
srams = picture.layer(pya.LayerInfo(3, 0, "srams"))
pins = picture.layer(pya.LayerInfo(4, 0, "pins"))
with open(os.environ["FLOW_DEF"]) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            corners = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            break
canvas.shapes(die).insert(pya.Box(*corners))
for instance in top.each_inst():
    master = design.cell(instance.cell_index).name
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(srams).insert(instance.bbox())
    elif master.startswith("sg13g2_") and "fill" not in master and "decap" not in master:
        canvas.shapes(cells).insert(instance.bbox())
for index in design.layer_indexes():
    if design.get_info(index).name in ("Metal2.PIN", "Metal3.PIN"):
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                canvas.shapes(pins).insert(shape.bbox().enlarged(4000, 4000))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
# the first layer is drawn on top
style = {4: (0xe03000, 0xe03000, 0), 3: (0x606060, 0x202020, 0), 2: (0x4a78c0, 0x4a78c0, 0), 1: (0xffffff, 0x000000, 1)}
for number, (fill, frame, pattern) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 1500, 1000)
