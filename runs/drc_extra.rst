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
was under way when the release run started and is not part of it: its
trials filled Metal1 to 17% and Metal2 to 22% of the die in the free
area, and Activ only to 4.5%, since standard cells and SRAMs leave 8.4%
of the die free of Activ. The global Activ and Metal1 minima of 35% may
therefore not be reachable inside the block at all, and are met at chip
level with the chip's fill.

Open: the density rules, until a fill step passes them, and the extra
rules on the current layout, which were not run again.
