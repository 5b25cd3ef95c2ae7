# Picture of the release 1.1 change on the 1.0 layout: the 1.0 cells grey, the cells that the change
# removed red, the cells that it added or moved blue, the SRAMs dark. Cells are matched by name between
# the two final DEF files; sizes come from the cell LEF.
#   START_DEF, FINAL_DEF, CELL_LEF, SRAM_LEF, IMAGE: inputs and the PNG to write
#   klayout -zz -r scripts/eco_image.py (QT_QPA_PLATFORM=offscreen)
import os
import re

import pya

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    cells = {}
    units = 1000
    die = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if die is None:
        raise SystemExit("eco_image: no DIEAREA in " + path)
    return cells, units, die


sizes = read_sizes([os.environ["CELL_LEF"], os.environ["SRAM_LEF"]])
start, units, die = read_def(os.environ["START_DEF"])
final, final_units, _ = read_def(os.environ["FINAL_DEF"])
if final_units != units or not start or not final:
    raise SystemExit("eco_image: the two DEF files differ in units or hold no cells")


def box(master, x, y, orient):
    if master not in sizes:
        raise SystemExit("eco_image: no size for " + master)
    width, height = sizes[master]
    width, height = int(width * units), int(height * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


def drawn(master):
    return master.startswith("sg13g2_") and "fill" not in master and "decap" not in master

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("change")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name))
          for number, name in ((1, "die"), (2, "kept"), (3, "srams"), (4, "removed"), (5, "added"))}
canvas.shapes(layers["die"]).insert(pya.Box(*die))
counts = {"kept": 0, "removed": 0, "added": 0}
for name, (master, x, y, orient) in final.items():
    if master.startswith("RM_IHPSG13"):
        canvas.shapes(layers["srams"]).insert(box(master, x, y, orient))
    elif drawn(master):
        kind = "kept" if start.get(name, (None,))[:3] == (master, x, y) else "added"
        counts[kind] += 1
        canvas.shapes(layers[kind]).insert(box(master, x, y, orient))
for name, (master, x, y, orient) in start.items():
    if name not in final and drawn(master):
        counts["removed"] += 1
        canvas.shapes(layers["removed"]).insert(box(master, x, y, orient).enlarged(2 * units, 2 * units))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
# the first layer is drawn on top
style = {5: (0x1f5fd0, 0x1f5fd0, 0), 4: (0xe03000, 0xe03000, 0), 3: (0x404040, 0x202020, 0),
         2: (0xc8c8c8, 0xc8c8c8, 0), 1: (0xffffff, 0x000000, 1)}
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
view.save_image(os.environ["IMAGE"], 1500, 1000)
print("eco_image: %d cells kept in place, %d added or moved or resized, %d removed; wrote %s"
      % (counts["kept"], counts["added"], counts["removed"], os.environ["IMAGE"]))
