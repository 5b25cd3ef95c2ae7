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
The fill adds 994,506 boxes on eight layers to the top cell.

Two earlier attempts at the extra rules on the filled layout did not end.
The first, on the layout of commit 77c9d46, ran beside that run's and then
the release run's sign-off until free memory fell to 1 GB, and was stopped
after about 100 minutes. Its main and density rules had passed. The second, on
the release layout, started beside the release run's project checks with
the kernel set to end it first, and the kernel ended its extra-rules
process when the release bars' sign-off needed the memory.

Where the time goes
-------------------

The extra rules were then timed on crops of the filled release layout,
with the kit's maximal deck run as sign-off runs it (flat, one thread)
through a wrapper that switches its log on and times each statement. Each
crop was cut from the GDS that sign-off checks, and its unfilled
counterpart is the same crop without the fill's datatype. No whole-die run
of the deck was made, and the machine was shared with other runs, so
absolute times may run high. Filled and unfilled crops ran side by side.

.. list-table:: Whole deck on crops (s, one thread)
   :header-rows: 1
   :widths: 52 16 16

   * - Crop
     - Unfilled
     - Filled
   * - 300 x 300 um at the west edge (densest fill)
     - 131
     - 126
   * - 300 x 300 um of logic
     - 168
     - 167
   * - 600 x 600 um of logic
     - 541
     - 536
   * - 900 x 900 um, logic and two SRAMs
     - 1,168
     - 1,166
   * - full width (3,096 um) x 150 um of logic
     - 887
     - 862
   * - full width x 300 um with SRAMs
     - 961
     - 960

The fill costs nothing measurable. Every statement of the deck that reads
fill, run alone on the whole die, took at most 14 s (the Metal1 density
join), 49 s for all of them. The time goes to the latch-up rules (LU.a,
LU.c, LU.c1, LU.d, LU.d1 and the contact sizing behind LU.d, about 45% of
it), Act.c, the tie-abutment layer and M1.c1, which scale with the
contacts and ties. Along full rows the tie Activ of abutting cells merges
into polygons of thousands of points, so a strip's time grew about 2.45
times for each doubling of its length, and Act.c near the SRAMs grew with
the square of it. Act.c alone on the whole die had not ended after 47
minutes.

Scaled from strips of the die's full width, the whole deck takes about 3
hours on one core (2.7 to 3.3), filled or not, and 10 to 20 GB. The 2
hours 17 minutes of the last attempt were therefore not enough, and the
fill was not the cause. Drawing the fill as cell instances would not help,
because the deck reads the layout flat. The 89 minutes measured on the
unfilled layout of ab5885a do not fit this estimate, and that layout was
not at hand to check.

The change that follows is to the run, not the layout. The decks
configuration now has a patience of 8, so that sign-off's time-outs allow
a run of four hours or more, and the run must start alone on the machine,
with 20 GB free, at the start of a session.

Release 1.0, filled layout, whole die
-------------------------------------

The decks configuration ran to the end on the filled GDS of release 1.0
(``signoff run signoff/pyrite_aci_decks.toml --only drc``), built on a new
machine from commit d21c9ca by ``make synth flow-eco flow-fill``, which
gives the release layout of 497ea21 (the 1.0 RTL, scripts and flow are
unchanged since). It started 13 minutes into the session, as soon as the
GDS existed. It was not alone on the machine: from its fifth minute the
1.1 change flow and its sign-off checks ran beside it, from its 38th the
synthesis and layouts of the release clone, and for its last 27 minutes
the release run's sign-off. Memory in use, read every 30 s from its 64th
minute on, peaked at 36 GB of 47.

.. code-block:: text

   signoff 1.6d: pyrite_aci (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 5393 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   Elapsed (wall clock) time: 1:29:58, user time 14,848 s, largest process 7.8 GB

This version of the sign-off command runs the deck in parallel parts.
Every part ended with no marker:

.. list-table:: Parts of the deck on the filled 1.0 layout
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Seconds
     - Peak memory (GB)
   * - main rules: front end, back end, wells
     - 648, 785, 597
     - up to 4.1
   * - density rules
     - 1,065
     - 1.7
   * - extra: 179 rules (wells, Activ with Act.c, gate, implants,
       contacts, devices)
     - 4,957
     - 6.4
   * - extra: metal, via and fill spacing (88 rules)
     - 923
     - 4.6
   * - extra: LU.a; LU.d; LU.d1; LU.c with LU.c1
     - 551; 1,375; 1,407; 1,941
     - 1.7 to 4.1

So the kit's extra rules pass on the filled release 1.0 layout, and the
latch-up and Activ rules are where the time goes, as the crops had shown.
The whole deck used 14,848 s of processor time, 4.1 hours, against the 3
hours estimated from the crops; its longest part took 83 minutes.


Release 1.1, filled layout, whole die
-------------------------------------

The decks configuration of release 1.1
(``signoff run signoff/pyrite_aci_eco_decks.toml --only drc``) ran to the
end on the filled GDS of the 1.1 change layout that the clean-checkout
release run of 67fe872 built and passed (SHA-256 ``ad414cac...``), from
a checkout of 5d85314 in the same clone (that commit adds the decks
configuration and changes no source, script or flow file). It started four
minutes into a session with no other job on the machine; in its first 21
minutes two scratch builds and runs of the twelve-run bench and of the
matcher's unit testbench (four threads at most) ran beside it, and then
nothing. Memory in use, read once at its 41st minute, was 23 GB of 47.

.. code-block:: text

   signoff 1.6d: pyrite_aci_eco (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 5060 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   Elapsed (wall clock) time: 1:24:25, user time 14,923 s, largest process 7.8 GB

Every part ended with no marker (each report database holds no item):

.. list-table:: Parts of the deck on the filled 1.1 layout
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Seconds
     - Peak memory (GB)
   * - main rules: front end, back end, wells
     - 504, 627, 488
     - up to 4.9
   * - density rules
     - 1,291
     - 1.6
   * - extra: wells, Activ with Act.c, gate, implants, contacts, devices
     - 4,579
     - 6.2
   * - extra: metal, via and fill spacing
     - 872
     - 4.4
   * - extra: LU.a; LU.d; LU.d1; LU.c with LU.c1
     - 631; 1,603; 1,572; 2,177
     - 1.7 to 4.0

So the kit's extra rules pass on the filled layouts of both releases, and
the Activ part again set the run's length (76 minutes).

Release 1.4, filled layout, whole die
-------------------------------------

The decks configuration of release 1.4
(``signoff run signoff/pyrite_aci_eco4_decks.toml --only drc -j 4``) ran
to the end on the filled GDS of the 1.4 change layout in the working
build (final DEF SHA-256 ``2338210b...``, the layout of the whole
sign-off), from 18:31 to 20:08 UTC, beside the test command in a clean
clone (from 18:30), review runs and then ``make signoff`` in that clone,
with memory in use at most 25 GB of 47 where read. Its own process had its OOM score raised so that it, and not those
runs, would be ended first.

.. code-block:: text

   signoff 1.6d: pyrite_aci_eco4 (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 5770 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   deck: ran 862 KLayout rules, density

Every report database holds no item (front, back, wells, density and
the six extra parts). The longest part was again the extra rules for the
Activ, gate, implant and contact layers, 4,778 s at up to 6.9 GB, and the
density rules took 1,276 s.
