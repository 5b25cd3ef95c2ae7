Layout checks
=============

Three scripts of the project check the layout beyond sign-off.
``scripts/check_floorplan.tcl`` holds the placed design and the flow's settings
to the floorplan and scan targets, and ``scripts/check_tm2_spacing.tcl``
measures the TopMetal2 spacing of the grid (the kit's TM2.bR). Both run in
OpenROAD on DEF, through ``make flow-check`` on the placed layout and
``make flow-check-final`` on the routed one. ``scripts/check_tm2_spacing_gds.py``
measures the same rule in KLayout on the merged GDS, whatever its hierarchy
holds, and runs in ``make flow-check-final`` too. Each was run once on a copy of the
layout of the 93,915-cell netlist with one fault put in by hand.

Floorplan and scan check
------------------------

The copy had ``in_valid`` moved from the west edge to the east edge::

    FAIL: pin in_valid is on the right side, not left
    check_floorplan: 1 failures

On the layout of the 105,403-cell netlist it passes::

    cells 2106685 um2, macros 1801229 um2, core 5921331 um2, utilization 66.00%, 18523 scan flops
    die 3056.130 x 2037.420 um, aspect 1.5000
    placed: cells 2097472 um2, utilization 65.84%
    band      61.49% of 2910076 um2
    channel   24.46% of 564826 um2
    gap       30.10% of 564771 um2
    pins by side: bottom 104 left 66 right 74
    chains: lengths {1156 1155 ... 1155 1197}, 18523 of 18523 scan flops
    scan enable: 18523 scan flops reached, widest net 8 loads
    6 synchronizers checked
    check_floorplan: pass

TopMetal2 spacing
-----------------

The copy had one VDD strap moved 3 um toward its VSS neighbour::

    TM2.bR: VSS (0.24 1883.07 2964.72 1893.07) and VDD (0.24 1896.07 2964.72 1906.07)
    are 3.00 um apart over 2964.5 um
    check_tm2_spacing: 47 TopMetal2 shapes, 1080 parallel pairs with a wide line,
    closest 3.00 um, 1 under 5.0 um

On the current layout the closest parallel pair is 6.00 um apart (48 shapes, 1,128 pairs).

TopMetal2 spacing in the GDS
----------------------------

A copy of the routed GDS had a 10 um wide, 200 um long TopMetal2 shape added
3 um above the south side of the ring::

    TM2.bR: 3.00 um apart over 200.0 um at (100.24 10.24) (300.24 13.24)
    check_tm2_spacing_gds: 48 merged TopMetal2 polygons, 48 wide, 1 pairs under 5.0 um over 50 um

Routed layout
-------------

On the routed layout of the 105,403-cell netlist all three pass::

    placed: cells 2177766 um2, utilization 67.20%
    band      63.76% of 2910076 um2
    channel   25.84% of 564826 um2
    gap       31.22% of 564771 um2
    check_floorplan: pass
    check_tm2_spacing: 48 TopMetal2 shapes, 1128 parallel pairs with a wide line, closest 6.00 um, 0 under 5.0 um
    check_tm2_spacing_gds: 48 merged TopMetal2 polygons, 48 wide, 0 pairs under 5.0 um over 50 um

The floorplan check also finds no signal wire on TopMetal1 or TopMetal2 in the
routed DEF.
