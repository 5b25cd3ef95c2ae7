import os
import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
tops = layout.top_cells()
if len(tops) != 1:
    print("density_fill: %d top cells in %s, expected one" % (len(tops), os.environ["FILL_INPUT"]))
    sys.exit(1)
top = tops[0]
die = top.bbox()
filled = [str(layout.get_info(index)) for index in layout.layer_indexes()
          if layout.get_info(index).datatype == 22 and not top.bbox(index).empty()]
if filled:
    print("density_fill: %s already holds fill on %s" % (os.environ["FILL_INPUT"], ", ".join(filled)))
    sys.exit(1)
print("density_fill: read %s in %.0f s, top cell %s, die %s" % (
    os.environ["FILL_INPUT"], time.time() - start, top.name, die.to_dtype(layout.dbu)))


def dbu(microns):
    return int(round(microns / layout.dbu))


def layers_of(number, skip=(22, 23)):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number and layout.get_info(index).datatype not in skip]


def layer_index(number, datatype):
    index = layout.find_layer(number, datatype)
    return -1 if index is None else index


def shapes_near(indexes, box, depth=None):
    region = pya.Region()
    for index in indexes:
        if index < 0:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        if depth is not None:
            shapes.max_depth = depth
        region.insert(shapes)
    return region


# every fill shape sits on the 5 nm drawing grid
grid = dbu(0.005)

# fill keeps clear of the die edge by the widest spacing that the chip's own shapes next to the
# block may claim from it: TopMetal2 beside a wide line (TM2.bR, 5 um) and Activ to a seal ring
# (Seal.b, 4.9 um)
band = dbu(5.0)
core = die.enlarged(-band, -band)

# fill is cut from the free area in strips along the layer's routing direction: strips are
# (across, along) um at most, with gap um between them; free spans wider than wide um are cut
# into strips with open_gap between them, which sets the coverage of empty areas
metal_pattern = {"minimum": 1.0, "across": 3.0, "wide": 4.0, "along": 4.0, "gap": 0.6, "open_gap": 1.2}
top_pattern = {"minimum": 5.0, "across": 8.0, "wide": 10.0, "along": 8.0, "gap": 3.2, "open_gap": 3.2}
activ_pattern = {"minimum": 1.0, "across": 3.0, "wide": 4.0, "along": 3.0, "gap": 1.0, "open_gap": 1.2}

# spacings to drawn shapes carry a margin over the deck's (MFil.c 0.42, TM1Fil.c and TM2Fil.c 3,
# AFil.c1 0.42, AFil.c 1.1, AFil.d and AFil.e 1, AFil.i 1.5 um)
plans = [
    {"name": "Activ", "layer": 1, "pattern": activ_pattern, "feol": True},
    {"name": "Metal1", "layer": 8, "pattern": metal_pattern, "space": 0.45},
    {"name": "Metal2", "layer": 10, "pattern": metal_pattern, "space": 0.45, "vertical": True},
    {"name": "Metal3", "layer": 30, "pattern": metal_pattern, "space": 0.45},
    {"name": "Metal4", "layer": 50, "pattern": metal_pattern, "space": 0.45, "vertical": True},
    {"name": "Metal5", "layer": 67, "pattern": metal_pattern, "space": 0.45},
    {"name": "TopMetal1", "layer": 126, "pattern": top_pattern, "space": 3.2, "vertical": True},
    {"name": "TopMetal2", "layer": 134, "pattern": top_pattern, "space": 3.2, "wide": (5.0, 5.2)},
]
feol_space = [(1, 0.5), (5, 1.2), (6, 1.2), (31, 1.1), (32, 1.1), (26, 1.1)]
outline_margin = dbu(1.6)
no_metal_fill = layer_index(160, 0)
trans = layer_index(26, 0)

# cells with devices keep Activ fill out of their whole outline, and macros (anything taller than
# a few rows) keep metal fill out of their outline on each metal that they draw
feol_layers = [index for number in (1, 5, 6, 7, 14, 26, 31, 32, 44, 46) for index in layers_of(number, ())]
device_cells = set()
macro_layers = {}
for child in top.each_child_cell():
    cell = layout.cell(child)
    if any(not cell.bbox(index).empty() for index in feol_layers):
        device_cells.add(child)
    if cell.bbox().height() > dbu(20.0) and cell.bbox().width() > dbu(20.0):
        macro_layers[child] = set(plan["layer"] for plan in plans[1:]
                                  if any(not cell.bbox(index).empty() for index in layers_of(plan["layer"])))
print("density_fill: %d cells with devices, macros %s" % (
    len(device_cells), ", ".join(layout.cell(index).name for index in macro_layers) or "none"))


def lines(area, vertical, pitch, width, phase):
    stripes = pya.Region()
    if vertical:
        x = area.left - area.left % pitch - pitch + phase
        while x < area.right:
            stripes.insert(pya.Box(x, area.bottom, x + width, area.top))
            x += pitch
    else:
        y = area.bottom - area.bottom % pitch - pitch + phase
        while y < area.top:
            stripes.insert(pya.Box(area.left, y, area.right, y + width))
            y += pitch
    return stripes


def cut_strips(free, pattern, vertical, phase):
    gap = dbu(pattern["gap"])
    half = gap // 2
    along = dbu(pattern["along"])
    across = dbu(pattern["across"])
    open_gap = dbu(pattern["open_gap"])
    area = free.bbox()

    # bands of the free area, one strip long; a band that is no rectangle is parted into slabs
    # along the routing direction, with the gap where two slabs touch
    bands = free - lines(area, not vertical, along + gap, gap, phase)
    grow = pya.Vector(half, 0) if vertical else pya.Vector(0, half)
    orientation = pya.Polygon.PO_vertical if vertical else pya.Polygon.PO_horizontal
    slabs = bands.non_rectangles().sized(grow).decompose_convex_to_region(orientation)
    slabs.merged_semantics = False
    slabs = slabs.sized(-grow)
    slabs.merged_semantics = True
    strips = bands.rectangles() + slabs

    # strips wider than the limit are parted across as well
    if vertical:
        wide = strips.with_bbox_width(dbu(pattern["wide"]) + 1, None, False)
    else:
        wide = strips.with_bbox_height(dbu(pattern["wide"]) + 1, None, False)
    strips = strips - wide + (wide - lines(area, vertical, across + open_gap, open_gap, phase))
    strips &= free
    strips = strips.rectangles().with_bbox_min(dbu(pattern["minimum"]), None, False)

    # slabs that meet only at a corner, through a neck of the free area, can come closer than
    # the gap, so both strips of such a pair are dropped
    close = strips.space_check(gap)
    return strips.not_interacting(close.polygons(1)) if not close.is_empty() else strips


def blocked(plan, window):
    if plan.get("feol"):
        block = pya.Region()
        for instance in top.each_overlapping_inst(window):
            if instance.cell_index in device_cells:
                block.insert(instance.bbox())
        block = block.sized(outline_margin)
        for number, space in feol_space:
            block += shapes_near(layers_of(number, (22,)), window, 0).sized(dbu(space))
        block += shapes_near(layers_of(46, ()), window, 0).sized(dbu(1.6))
        return block + shapes_near([layer_index(1, 23)], window)

    metal = shapes_near(layers_of(plan["layer"]), window)
    block = metal.sized(dbu(plan["space"]))
    if "wide" in plan:
        width, space = plan["wide"]
        half = dbu(width / 2.0) + 1
        block += metal.sized(-half).sized(half).sized(dbu(space))
    block += shapes_near([layer_index(plan["layer"], 23), no_metal_fill], window)
    block += shapes_near([trans], window).sized(dbu(1.1 if plan["layer"] < 100 else 5.0))
    for instance in top.each_overlapping_inst(window):
        if plan["layer"] in macro_layers.get(instance.cell_index, ()):
            block.insert(instance.bbox())
    return block


tile = dbu(200.0)
halo = dbu(6.0)
columns = (core.width() + tile - 1) // tile
rows = (core.height() + tile - 1) // tile
die_area = die.area() * layout.dbu ** 2
failed = False
for plan in plans:
    began = time.time()
    target = top.shapes(layout.layer(plan["layer"], 22))
    pattern = plan["pattern"]
    gap = dbu(pattern["gap"])

    # strips of neighbouring tiles keep the gap apart
    edge = max(gap, dbu(pattern["open_gap"])) // 2 + grid
    free_area = 0
    for row in range(rows):
        for column in range(columns):
            left = core.left + column * tile
            bottom = core.bottom + row * tile
            box = pya.Box(left, bottom, min(left + tile, core.right), min(bottom + tile, core.top))
            inner = box.enlarged(-edge, -edge)
            if inner.empty():
                continue
            free = pya.Region(inner) - blocked(plan, box.enlarged(halo, halo))
            free_area += free.area()

            # a second cut, half a period on, takes what the first left
            for phase in (0, 1):
                strips = cut_strips(free, pattern, plan.get("vertical", False),
                                    phase * ((dbu(pattern["along"]) + gap) // 2 // grid * grid))
                for strip in strips.each():
                    target.insert(strip.bbox())
                free -= strips.sized(gap)

    count = target.size()
    area = 0
    for shape in target.each():
        area += shape.bbox().area()
    area *= layout.dbu ** 2
    print("density_fill: %-9s %7d boxes, fill %5.2f%% of the die in %5.2f%% free, %.0f s" % (
        plan["name"], count, 100.0 * area / die_area, 100.0 * free_area * layout.dbu ** 2 / die_area,
        time.time() - began))
    if count == 0:
        failed = True

layout.write(os.environ["FILL_OUTPUT"])
print("density_fill: wrote %s, %.0f s in all" % (os.environ["FILL_OUTPUT"], time.time() - start))
sys.exit(1 if failed else 0)
