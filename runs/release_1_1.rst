Release 1.1
===========

Release 1.1 changes the slot matching of the interferer locator (the
specification, section Interferer locator, Processing, step 5) as a
functional change on the routed 1.0 layout. The 1.0 RTL and scripts are
unchanged, and the change is two patches in ``eco/patches``: the RTL of
``aci_locator_match`` and the bench with the reference model. ``make
eco-layout`` applies them to a copy of the tree, synthesizes it with the
1.0 script, finds the logic that changed and edits the 1.0 database after
its repair stage.

This record covers the runs of 2026-12-25 in the working build, whose 1.0
layout is the release run's of commit 497ea21. The clean-checkout ``make
signoff`` of both configurations, and the release bars of the 1.1
configuration, were not run, so release 1.1 is not signed off.

What was run
------------

* ``make eco-layout`` on the 1.0 database, the project's equivalence
  check of the changed layout against the patched RTL (``make
  eco-equiv``), and sign-off's frozen, slack and clocks checks of
  ``signoff/pyrite_aci_eco.toml``, on commit 2042984.
* Before that, on layouts from the same flow with a defect in it (below),
  the whole sign-off and the project's checks on the changed layout, which
  found the defect.
* ``make bench`` on the 1.0 and the patched tree, and ``make
  eco-match-unit`` (run record Slot matching and close tones).
* ``.ci/run`` in a clean clone of commit 2042984 with an empty ``HOME``.

Verdicts
--------

.. code-block:: text

   signoff run signoff/pyrite_aci_eco.toml --only slack,clocks,frozen   (commit 2042984)
   PASS  frozen       6 of 6 items passed, 211 s
   FAIL  slack        38 of 39 items passed, 304 s
         fail setup/func/slow_1p08V_125C: -0.14051 ns (at least 0),
         u_locator.u_match.m1_position[12]$_DFFE_PP0P_/Q to u_locator.u_match.m1_position[2]$_DFFE_PP0P_/D;
         11 of 41056 endpoints miss, by 0.7773 ns in all
   PASS  clocks       16 of 16 items passed, 537 s
   figures: setup_slack_ns=-0.14051 hold_slack_ns=0.086595 clock_skew_ns=1.048 clock_slew_ps=128.9

   make eco-equiv
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one),
   assuming inputs held at constants: scan_en=0, scan_mode=0

The whole sign-off of the final layout was started once more from the
same commit (six jobs, without ``--record``). When this record was
written, lock, design, size, structure, bench, placement, antenna, grid,
crossings, macros, equiv, parasitics, electrical, corners, frozen,
coverage, exceptions, clocks, constrained and sdc had passed and slack had
failed as above; gate-level runs, power, IR, DRC, LVS, mutants and rtl had
not ended, so they have no result on the final layout.

``.ci/run`` in a clean clone of commit 2042984 with an empty ``HOME``
passed all 14 steps in 1,965 s (release 1.0's alone took 1,480 s).

A defect of the change flow
---------------------------

The first whole sign-off of the changed layout failed its gate-level
runs: read-backs of slot contexts came from the wrong channel
(``SLOT_POS`` of channel 0, slot 0, read 0x2000 where 0xa4a6 was
expected, and channel 2's slot read 0xa4a6). The project's cross-kit
comparison failed as well, and its equivalence check ended undecided. An
equivalence sweep of the changed layout's netlist against the patched
synthesis, registers paired by name, listed the 95 position registers,
the 20 miss flags, ``lw_channel`` and a few more as unequal. Their cones
shared a decode of the channel, which the edit had connected to a net of
the 1.0 layout found by its structure: the driver ``_093434_`` still had
its synthesis name and cell, but the 1.0 repair had pushed an inverter
across it, so the net carried the channel bit where the synthesis netlist
had its inverse. Nets of the layout are now reused only where a register,
clock gate or macro drives them, and every gate of a changed cone is
copied. The same sweep then lists only the scan outputs, which the
synthesis netlist leaves unchained, and the equivalence check of the
changed layout against the patched RTL passes.

Changed logic
-------------

Synthesis restructures the whole netlist for a change of one module (the
structural cone of 12,166 of 20,118 registers differed), so the changed
registers come from an equivalence sweep of the 1.0 netlist against the
patched one with registers paired by name. It lists every point that
differs and leaves none undecided. The first form of that run, which
stopped at the first differences, gave 150 points in one run and 129 or
138, flagged as cut short, in others, so it was replaced.

.. list-table:: The change on the 1.0 layout
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - registers added, removed, changed
     - 115, 0, 149
   * - cells copied from the patched netlist, nets of gates of the layout reused
     - 1,965 (2,080 with the flops), none
   * - cells of the old cones removed
     - 1,484
   * - clock leaves added for the new flops
     - 15
   * - new cells after placement and repair (average and largest move)
     - 2,647 (6.4 um, 808 um)
   * - nets routed again
     - 3,997
   * - cells added, resized or moved by the 1.0 repair stage
     - 247
   * - start cells moved (old drivers of new loads)
     - 7
   * - scan chains (flops)
     - 16 (995 to 1,322; four chains took the new flops)

Sign-off's frozen check of the final layout against the 1.0 DEF kept
pins, pin order, outline, placement and clock tree, with the removed and
moved cells, the new flops and the new clock leaves listed by name
(``make eco-frozen`` writes the list). Its figures: 2,874 cells added,
1,484 removed, 20 resized, 7 moved and 7,027 nets rerouted.

.. list-table:: Timing, sign-off, 1.0 against 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (497ea21)
     - Release 1.1 (2042984)
   * - setup, slow corner
     - +0.134 ns
     - -0.141 ns
   * - hold, fast corner
     - +0.060 ns
     - +0.087 ns
   * - shift mode setup
     - +0.601 ns
     - +0.355 ns
   * - clock skew, clock slew
     - 0.260 ns, 65 ps
     - 1.048 ns, 129 ps
   * - port skew
     - 0.085 ns
     - 0.087 ns

Timing closure
--------------

The first layout of the patch missed setup by 0.97 ns in the flow's final
report. The copied logic is placed where the 1.0 layout had room, in
minimum-size cells, and the worst path ran from ``index`` through the
16-way selection of the located positions into ``m1_position``, over 1.0
repair buffers that now drove the new loads as well. Each run below
changed one thing, read the paths again and kept what helped. All but the
last were made with the defect above, so their copied logic differed from
the patched design in the channel decode, a few dozen gates of about
2,000, and their figures show the trend rather than the design's.

.. list-table:: Setup at the slow corner, in ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - Routed repair's own reading
     - Flow's final report
     - Sign-off
   * - first layout
     - -0.408
     - -0.97
     - not run
   * - placement repair aims 1 ns past zero
     - +0.131
     - -0.16
     - -0.140
   * - the same at 1.5 ns, routed repair at 0.8 ns
     - -0.461, gave up
     - -0.83
     - not run, not kept
   * - RTL: slot positions selected by channel, then by slot
     - +0.121
     - -0.25
     - not run
   * - RTL: the channel's positions read through a register
     - +0.185
     - -0.09
     - +0.005, with 65 clock pins over the slew limit
   * - RTL: spacing step loads the next position unconditionally
     - -1.101, gave up
     - -1.68
     - not run, reverted
   * - new flops on clock leaves of their own
     - +0.134
     - -0.05
     - +0.070, hold +0.087
   * - every gate of a changed cone copied (the defect removed)
     - +0.145
     - -0.17
     - -0.141 on 11 endpoints

The two RTL changes that were kept change no result: the bench and the
unit testbench of the matcher pass on them, and the equivalence check of
the last changed layout against the patched RTL passes. Reading the positions a cycle late
is allowed because a new slot's x reaches its context two cycles after
the write and the first read comes three cycles after it. The 95 flops of
that register, and the 20 of the matching rule, first hung on leaves of
the 1.0 tree with room under the fanout limit, some of them far away:
their clock pins saw up to 277 ps of slew at the typical corner, against
150 ps. Each group of up to eight new flops now has its own leaf buffer, a
copy of the nearest leaf whose branch has room, fed from that branch.

The last layout misses setup by 0.141 ns at sign-off, on 11 endpoints of
the matcher: from ``m1_position`` through the 20-bit distance comparison
to the enable of ``m1_position`` in the spacing step. With every gate of
the cones copied, the new logic grew by 140 cells and its largest move to
808 um. The miss is listed in ``signoff/pending`` with the flow report's
-0.17 ns. The run that loaded the next position whatever the comparison
gave targets this path, but it was made on a layout with the defect and
lost 1.6 ns elsewhere, since a different synthesis of the same RTL places
the copied logic differently. Placing the copied logic where the removed
logic stood, or a register stage after the comparison, are the next
steps.

Project checks
--------------

On the final layout the project's equivalence check passed. The other
checks ran on the layouts with the defect: flow reports (setup listed),
floorplan and scan targets, scan shift through all 16 chains and the
reset simulation passed, and the cross-kit comparison failed (1,650
``core_clk`` and 6,931 ``ring_clk`` cycles differed), as the defect
would make it. They were not run again on the final layout.

Not run, and weaknesses
-----------------------

* The clean-checkout ``make signoff`` of both configurations and the
  release bars of ``pyrite_aci_eco`` have not run. ``make signoff`` leaves
  release 1.0's own release bars to ``make signoff-release``.
* The kit's extra DRC rules have no result on either filled layout (run
  record Extra and density DRC rules).
* Setup of the change misses by 0.141 ns at sign-off (listed). The copied
  logic is not placed where the removed logic was, and its largest move
  was 808 um.
* The clock leaves of the new flops hang from branches of different depth
  in the 1.0 tree, so their insertion differs from their neighbours':
  sign-off's clock skew rose from 0.260 to 1.048 ns, inside its bound,
  and hold stayed at +0.087 ns.
