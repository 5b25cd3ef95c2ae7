import os
import sys

import pya

# the kit's TM2.bR: lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um
wide = 5.0
space = 5.0
run = 50.0

layout = pya.Layout()
layout.read(os.environ["CHECK_GDS"])
top = layout.top_cell()
layer = layout.find_layer(134, 0)
if layer is None:
    print("check_tm2_spacing_gds: no TopMetal2 layer in %s" % os.environ["CHECK_GDS"])
    sys.exit(1)


def dbu(microns):
    return int(round(microns / layout.dbu))


# TopMetal2 of the whole hierarchy, macros included
metal = pya.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    print("check_tm2_spacing_gds: no TopMetal2 shapes in %s" % os.environ["CHECK_GDS"])
    sys.exit(1)

# the parts of lines wider than the limit survive an opening by half of it
half = dbu(wide / 2.0) + 1
wide_parts = metal.sized(-half).sized(half)


def on_wide_line(edge):
    centre = edge.bbox().center()
    probe = pya.Region(pya.Box(centre.x - 1, centre.y - 1, centre.x + 1, centre.y + 1))
    return not probe.interacting(wide_parts).is_empty()


# facing edges closer than the space, measured square to each other
pairs = metal.space_check(dbu(space), False, pya.Region.Projection, None, None, None)
violations = 0
for pair in pairs.each():
    parallel = min(pair.first.length(), pair.second.length()) * layout.dbu
    if parallel <= run:
        continue
    if not (on_wide_line(pair.first) or on_wide_line(pair.second)):
        continue
    violations += 1
    if violations <= 20:
        box = pair.bbox()
        print("TM2.bR: %.2f um apart over %.1f um at (%.2f %.2f) (%.2f %.2f)" % (
            pair.distance() * layout.dbu, parallel, box.left * layout.dbu, box.bottom * layout.dbu,
            box.right * layout.dbu, box.top * layout.dbu))

print("check_tm2_spacing_gds: %d merged TopMetal2 polygons, %d wide, %d pairs under %.1f um over %.0f um" % (
    metal.count(), wide_parts.count(), violations, space, run))
sys.exit(1 if violations else 0)
