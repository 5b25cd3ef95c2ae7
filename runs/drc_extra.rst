Extra and density DRC rules
===========================

The kit's DRC deck was run once with its extra rules and its density rules
(``signoff run signoff/pyrite_aci_decks.toml --only drc``) on the routed
layout built from RTL ab5885a, which has the same floorplan, grid and
outline as the current one. The run took 5,349 s. The whole sign-off
leaves both sets out (``[decks] extra_rules = false``, no density), as a
release of over 10,000 cells does, and this is the only run of them.

Every main and extra rule passed. Only the density rules failed:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
   fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

with the same minimum-density markers on Metal2 to Metal5 (M2.j to M5.j,
M3Fil.h to M5Fil.h) and TopMetal1 (TM1.c). The cause is that the block has
no fill at all. A fill step of the project's own, in tiles with KLayout,
was under way when the release run started and is not part of it.

The fill step landed after the release run (``flow/density_fill.py``,
``make flow-fill``). On the same earlier layout it raised the global
densities from 32.3 to 36.8% (Activ), 28.8 to 46.2% (Metal1), 16.4 to
38.0% (Metal2), 19.9 to 39.9% (Metal3), 19.6 to 45.5% (Metal4), 12.9 to
52.6% (Metal5), 20.9 to 47.4% (TopMetal1) and 23.2 to 49.6% (TopMetal2),
and the kit's density deck, run directly, reported no marker, window rules
included. The kit's main rules on the filled GDS found only
metal1_pin_Offgrid on 1,024 pin shapes inside the SRAM's own layout, none
from the fill, and the TopMetal2 spacing check still passes. The fill takes
about 10 minutes on one core.

Release layout
--------------

The release run of commit 497ea21 read the filled GDS with the density
rules on, and its sign-off passed the main and density rules with no
marker, as did its release bars. The decks configuration then ran once more
on the same filled GDS, from 00:47 on 2026-12-25, after the release run had
ended. Its main rules (front end, back end, wells) and density rules,
window rules included, again gave no marker. Its extra rules, one process
on one core, had not ended after 2 hours 17 minutes (against 89 minutes
for the whole deck on the unfilled layout of ab5885a), when the session's
time ran out, so they have no result on the release layout and stay open.
The fill adds about 1.2 million shapes to the top cell, which the extra
rules read flat.

Two earlier attempts at the extra rules on the filled layout did not end.
The first, on the layout of commit 77c9d46, ran beside that run's and then
the release run's sign-off until free memory fell to 1 GB, and was stopped
after about 100 minutes. Its main and density rules had passed. The second, on
the release layout, started beside the release run's project checks with
the kernel set to end it first, and the kernel ended its extra-rules
process when the release bars' sign-off needed the memory.
