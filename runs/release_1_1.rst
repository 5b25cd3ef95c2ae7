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

Release 1.1 is signed off at commit 8b0af3d: its clean-checkout release
run gave SIGNOFF PASS for both configurations and the release bars of
1.1, and every project check passed (section Release run). This record
also covers the first release run, of commit 67fe872, the runs before it
on 2026-12-25, and the two gaps of that run that were fixed after it
(section After the first release run).

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of commit
8b0af3d, with an empty build folder, beside the locked limits, and with
nothing beside it but reads of its results and a one-minute GDS
comparison. It ran from 23:21 UTC on 2026-12-25 to 03:31 UTC on
2026-12-26, 15,007 s (4 h 10 min) of wall time at four
sign-off jobs. It rebuilt release 1.0 from synthesis to its filled GDS,
ran release 1.0's whole sign-off and project checks, then applied the
patches to a copy of the tree, synthesized it for both kits, made the
change on the 1.0 layout, and ran release 1.1's whole sign-off, its
project checks and its release bars.

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record   (clean clone of 8b0af3d)
   == flow passed, 223 s
   == fill passed, 480 s
   SIGNOFF PASS pyrite_aci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   == sign-off passed, 3380 s
   == eco-layout passed, 634 s
   SIGNOFF PASS pyrite_aci_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   == eco-sign-off passed, 3687 s
   figures: bench_increase_db=0 bench_cancellation_db=33.4 synth_cells=1.1267e+05 power_mw=57.701
            setup_slack_ns=0.10942 hold_slack_ns=0.086597
   == eco-release passed, 4188 s   (signoff run signoff/pyrite_aci_eco.toml --release)
   SIGNOFF PASS pyrite_aci_eco: 31 passed; not applicable: rebuilt, levels, faults
   33 passed, 0 failed   (make signoff's steps)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:10:07   (time -v, exit 0)

The lock check passed in both configurations. The change flow gave the
same final DEF as every run before it (SHA-256 ``0e819a64...``), and
``scripts/gds_same.py``, which compares two GDS files record by record
and leaves out the dates that BGNLIB and BGNSTR carry, found the filled
GDS of both releases equal to those of the working build (23,410,321
records for 1.1, 220 of them dated). It fails on the 1.0 GDS against
the 1.1 GDS and on a file cut short, as seen before it was used. The figures
that sign-off writes to ``runs/signoff.csv`` came out as committed.

.. list-table:: Release 1.1 against its targets, release run of 8b0af3d
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Limit
     - Measured
   * - setup, slow corner, function and shift modes
     - at least 0 after 0.23 ns of uncertainty
     - +0.109 ns and +0.269 ns
   * - hold, fast corner
     - at least 0 after 0.05 ns of uncertainty
     - +0.087 ns
   * - subtraction beside a tone (``bench_max_increase_db``)
     - at most 0.0 dB
     - 0.0 dB, the largest over every run with tones
   * - cancellation beside a tracked tone
     - at least 15 dB
     - 26.4 to 33.4 dB over the runs
   * - testbench time, twelve runs
     - under 40 s
     - 40.14 s in the whole sign-off, beside its other checks, so
       missed by 0.14 s there; 36.9 s in the release bars (release 1.0:
       29.0 s)
   * - coverage
     - 90% of lines and of branches
     - 96.96% and 94.70%
   * - mutants, all and control
     - 85% and 70%
     - 26 of 30 (86.7%), 16 of 20 (80%)
   * - frozen against the 1.0 layout
     - pins, pin order, outline, placement, clock tree
     - 0 changes outside the listed cells (2,852 added, 1,484 removed,
       11 resized, 3 moved, 7,075 nets routed again)
   * - clocks
     - sign-off's bounds
     - skew 0.632 ns, clock slew 107 ps, port skew 0.087 ns
   * - size
     - about 105,000 cells
     - 112,673 at synthesis, 108,710 logic cells
   * - static IR drop, power
     - 3% a rail
     - 0.032%, 57.7 mW
   * - DRC, LVS
     - no marker
     - 0 on the filled GDS (main and density rules), LVS clean

Release 1.0's sign-off in the same run gave its release figures again
(setup +0.134 ns, hold +0.060 ns, 112,188 cells, 56.7 mW, 29.0 s of
testbench time), with 27 of 30 and 16 of 20 mutants caught.

The project checks of both releases passed:

.. code-block:: text

   release 1.0 (signoff/pyrite_aci.toml layout)
   == flow-reports passed, 46 s        check_flow (final): 10 passed, 0 listed as pending, 0 failed
   == flow-check passed, 36 s
   == scan-sim passed, 3 s             16 chains pass
   == equiv-scan passed, 129 s         Verdict: EQUIVALENT
   == reset-sim passed, 8 s
   == cross-kit passed, 29 s           200000 core_clk cycles, 0 mismatches
   == port-record passed, 25 s
   == views-1.0 passed, 168 s
   == integration-figures passed, 598 s
   == cross-kit-rtl passed, 14 s

   release 1.1 (signoff/pyrite_aci_eco.toml layout)
   == eco-match-unit passed, 80 s      3 to 8 slots, 20,000 runs each, 0 mismatches, 839 cycles at worst
   == eco-flow-reports passed, 61 s    check_flow (final): 9 passed, 1 listed as pending, 0 failed
   == eco-flow-check passed, 93 s
   == eco-scan-sim passed, 3 s         16 chains, 19,931 scan flops
   == eco-equiv passed, 133 s          Verdict: EQUIVALENT
   == eco-reset-sim passed, 8 s
   == eco-cross-kit passed, 35 s       close tones, 200000 core_clk cycles, 0 mismatches
   == eco-cross-kit-reach passed, 15 s R29: 1, R28: 1 (of 28 matches)
   == eco-port-record passed, 31 s
   == eco-views passed, 175 s
   == eco-integration-figures passed, 594 s

What was not run in it:

* Release 1.0's own release bars, which ``make signoff`` leaves to ``make
  signoff-release``. They passed in the 1.0 release run of 497ea21.
* The kit's extra DRC rules, which the sign-off leaves out at this size.
  They ran apart on the filled GDS of release 1.0, which this run's
  equals but for its dates, and on the filled 1.1 GDS of the first release
  run (run record Extra and density DRC rules), with no marker. That 1.1
  file was removed with the first release clone, so it was not compared
  with this run's; both were drawn by the same fill script from the same
  final DEF.
* ``.ci/run``. It ran after the release run, in a clean clone of
  commit 6301b66 (the release run's record on top of 8b0af3d) beside the
  locked limits, with an empty ``HOME`` and nothing else running: 14
  passed, 0 failed, the lock included, 2,209 s.

First release run, what was run
-------------------------------

* The first release run, in a clean clone of commit 67fe872 (later commits add
  records, the change picture's script and the decks configuration of
  1.1, and change no RTL, flow step or sign-off configuration): ``make
  synth synth-sky130``, then
  ``make flow-eco flow-fill eco-layout`` (25 minutes; ``eco-layout`` alone
  does not build the 1.0 layout it edits), then ``make signoff
  SIGNOFF_RECORD=--record``, which found those builds current and ran the
  whole sign-off of ``signoff/pyrite_aci.toml``, release 1.0's project
  checks, the matcher's unit testbench, the whole sign-off of
  ``signoff/pyrite_aci_eco.toml``, release 1.1's project checks and its
  release bars, at four sign-off jobs. ``make signoff`` ran from 13:52 to
  18:14 UTC, 15,690 s (4 h 21 min) of wall time, with the 1.0 extra DRC
  run beside it for its first 27 minutes and the CI run for 34 minutes
  during release 1.0's sign-off. Its steps took 3,907 s (1.0 sign-off),
  4,584 s (1.1 sign-off) and 4,691 s (1.1 release bars); the project
  checks and builds took the rest.
* ``signoff run ... --only lock`` for both configurations in the working
  tree at 67fe872, since the clone had no copy of the locked limits
  beside it and its lock check was not applicable.
* ``.ci/run`` in a clean clone of commit 67fe872 with an empty ``HOME``,
  beside the release run.
* Before these, in the working build: the change flow and sign-off's
  slack, clocks and frozen checks on each layout of the timing closure
  below, the equivalence check, the scan shift and cross-kit checks, and
  sign-off's bench, coverage and mutant checks of the 1.1 configuration.

The 1.0 layout of the working build and of the release clone came from
the same commit on a new machine. The change flow gave the same final DEF
byte for byte in the working build, twice, and in the release clone.

First release run, verdicts
----------------------------

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record   (clean clone of 67fe872)
   SIGNOFF PASS pyrite_aci: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   == sign-off passed, 3907 s
   SIGNOFF PASS pyrite_aci_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   == eco-sign-off passed, 4584 s
   figures: bench_increase_db=0 bench_cancellation_db=33.4 synth_cells=1.1267e+05 power_mw=57.701
            setup_slack_ns=0.10942 hold_slack_ns=0.086597
   == eco-release passed, 4691 s   (signoff run signoff/pyrite_aci_eco.toml --release)
   SIGNOFF PASS pyrite_aci_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   32 passed, 0 failed   (make signoff's steps)
   signoff run signoff/pyrite_aci.toml --only lock       PASS  lock  2 of 2 items passed
   signoff run signoff/pyrite_aci_eco.toml --only lock   PASS  lock  2 of 2 items passed

   .ci/run   (clean clone of 67fe872, empty HOME)
   ci: passed, 14 passed, 0 failed, 2,041 s

Release 1.0's sign-off in this run gave its release figures again (setup
+0.134 ns, hold +0.060 ns, 112,188 cells, 56.7 mW, IR 0.032%). Release
1.1's sign-off passed every check, among them the gate-level runs, power,
IR, DRC (main and density rules), LVS, mutants and rtl, which had no
result on a 1.1 layout before.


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
     - 1,911 (2,026 with the flops), none
   * - cells of the old cones removed
     - 1,484
   * - clock leaves added for the new flops
     - 15
   * - new cells after placement and repair (average and largest move)
     - 2,723 (4.9 um, 482 um)
   * - nets routed again
     - 4,064
   * - cells added, resized or moved by the 1.0 repair stage
     - 129
   * - old drivers of new loads free to size and move in the routed repair
     - 1,043
   * - scan chains (flops)
     - 16 (995 to 1,347; two chains took the new flops)

Sign-off's frozen check of the final layout against the 1.0 DEF kept
pins, pin order, outline, placement and clock tree, with the removed and
moved cells, the new flops and the new clock leaves listed by name
(``make eco-frozen`` writes the list). Its figures in the release run:
2,852 cells added, 1,484 removed, 11 resized, 3 moved and 7,075 nets
rerouted. The picture ``runs/eco_change.png`` (``make eco-image``) shows
them on the die.

.. list-table:: Timing, sign-off, 1.0 against 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (497ea21)
     - Release 1.1 (67fe872)
   * - setup, slow corner
     - +0.134 ns
     - +0.109 ns
   * - hold, fast corner
     - +0.060 ns
     - +0.087 ns
   * - shift mode setup
     - +0.601 ns
     - +0.269 ns
   * - clock skew, clock slew
     - 0.260 ns, 65 ps
     - 0.632 ns, 107 ps
   * - port skew
     - 0.085 ns
     - 0.087 ns
   * - power, IR drop
     - 56.7 mW, 0.032%
     - 57.7 mW, 0.032%

Timing closure
--------------

The first layout of the patch missed setup by 0.97 ns in the flow's final
report. The copied logic is placed where the 1.0 layout had room, in
minimum-size cells, and the worst path ran from ``index`` through the
16-way selection of the located positions into ``m1_position``, over 1.0
repair buffers that now drove the new loads as well. Each run below
changed one thing, read the paths again and kept what helped. The first
seven were made with the defect above, so their copied logic differed from
the patched design in the channel decode, a few dozen gates of about
2,000, and their figures show the trend rather than the design's. The
last four were made on a new machine from the 1.0 layout rebuilt there
(its final DEF is the same flow's output from the same commit) and start
from the defect-free flow.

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
   * - RTL: next position and flag loaded whatever the comparison gives
     - +0.102
     - -0.22
     - -0.175 on 13 endpoints
   * - placement repair holds new nets to 0.4 ns of slew
     - -1.138, gave up
     - -1.61
     - not run, not kept
   * - routed repair counts the slow corner's wire capacitance, aims 0.05 ns
     - -0.100 (its scaled reading)
     - -0.11
     - +0.055
   * - new flops chained after the change's own flops
     - -0.035 (its scaled reading)
     - -0.03
     - +0.109

The three RTL changes that were kept change no result: the bench and the
unit testbench of the matcher pass on them, and the equivalence check of
the last changed layout against the patched RTL passes. Reading the positions a cycle late
is allowed because a new slot's x reaches its context two cycles after
the write and the first read comes three cycles after it. The 95 flops of
that register, and the 20 of the matching rule, first hung on leaves of
the 1.0 tree with room under the fanout limit, some of them far away:
their clock pins saw up to 277 ps of slew at the typical corner, against
150 ps. Each group of up to eight new flops now has its own leaf buffer, a
copy of the nearest leaf whose branch has room, fed from that branch.

With the defect removed the layout missed setup by 0.141 ns at sign-off,
on 11 endpoints of the matcher: from ``m1_position`` through the 20-bit
distance comparison to the enable of ``m1_position`` in the spacing step.
Four more runs closed it:

* The spacing check now loads the next slot's position and its flag in
  every cycle, and the assignment check the next slot's ``slot_x`` and
  flag; after a hit the states that follow read neither, and ``m1_valid``
  falls there. The comparison then drives only the state, counters and
  write strobes. The bench, the four-state runs and the matcher's unit
  testbench pass on it (839 cycles at worst, as before). Sign-off read
  -0.175 ns: the worst path moved to the selection of the channel's
  positions by ``index`` into ``m1_position`` (13 endpoints, with
  ``found_index`` and ``found_distance``). Its last gate, a minimum-size
  NAND4 placed 300 um from its flop, drove 72 fF with a slew of 1.3 ns.
* The routed repair had read that path at +0.26 ns, and the final report
  at -0.22 ns with the same layout: timed on the same database, the
  repair's extraction takes no corner scale, and the final report and
  sign-off take the slow corner's wire capacitance 12% higher, which on
  nets of that slew moves a path by half a nanosecond. The repair also
  stopped once the unchanged 1.0 paths, which it may not touch, read under
  its 0.45 ns aim. It now counts the 12% near its target, aims 0.05 ns
  past zero and keeps any round that gains on the new logic (the router's
  call is in ``tools/``, with its log lines). Sign-off then read +0.055
  ns, and the worst path was one of 1.0 in slot 4.
* That path, from slot 4's write-back channel register into its
  contexts, read +0.352 ns on the 1.0 layout (flow's report, same
  extraction) and -0.106 ns on the changed one: the scan stitching had
  put two new ``found_distance`` flops after its register, and the repair
  buffered the register's output for their scan load. Added flops now
  follow the nearest added or changed flop of their clock (all 115 follow
  a flop of the matcher; two chains took them, 1,347 and 1,278 flops long).
  Sign-off reads +0.109 ns, on the same slot 4 path; the rest of its loss
  (0.35 ns in the flow's reading) is from wires around it that the
  change routed again, which moved its loads by 5 to 30%, and from 43 ps
  of clock arrival.
* A run that held the new nets to 0.4 ns of slew in the placement repair
  added 1,900 buffers and lost 1.4 ns; it was not kept.

The flow's final report reads -0.03 ns on that unchanged path, where
sign-off reads +0.109 ns; the 1.0 layout's own final report reads +0.03
ns against sign-off's +0.134 ns. It stays listed in ``signoff/pending``
(``eco-flow/setup_slack``).

Project checks
--------------

The release run's project checks on the 1.1 layout all passed:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Result
     - Time (s)
   * - matcher's unit testbench
     - 3 to 8 slots, 20,000 runs each, no mismatch; 839 cycles at worst
     - 85
   * - flow reports (``eco-flow-reports``)
     - 9 passed, setup -0.035 ns listed
     - 60
   * - floorplan and TopMetal2 checks (``eco-flow-check``)
     - passed
     - 123
   * - scan shift (``eco-scan-sim``)
     - 16 chains, 19,931 of 19,931 scan flops
     - 3
   * - equivalence with the patched RTL (``eco-equiv``)
     - EQUIVALENT, scan held off, registers not paired
     - 137
   * - reset simulation (``eco-reset-sim``)
     - passed
     - 10
   * - cross-kit, sky130 reference of the patched RTL against the IHP
       netlist (``eco-cross-kit``)
     - 200,000 ``core_clk`` and 31,249 ``ring_clk`` cycles, 0 mismatches
     - 44
   * - port record on the filled GDS (``eco-port-record``)
     - passed
     - 42
   * - hand-off views, each read back (``eco-views``)
     - LEF, Liberty and SPEF of three corners, netlist, two SDC modes, GDS
     - 205
   * - integration figures (``eco-integration-figures``)
     - clock insertion, port timing and chains measured on the 1.1 layout
     - 672


On the layouts with the defect the cross-kit comparison had failed (1,650
``core_clk`` and 6,931 ``ring_clk`` cycles differed), as the defect would
make it.

After the first release run
---------------------------

Two gaps of the release run came to light on 2026-12-25, after it had
ended. Both concern what its function checks ran, not the layout.

* **The 1.1 bench read release 1.0's cases.** Sign-off runs each bench
  from the project's root, and the bench opens ``tests/cases/NAME.txt``
  from where it runs, so the 1.1 configuration's bench, coverage, mutant
  and gate-level checks ran the patched bench and model on release 1.0's
  tracking and pilots_sparse cases: the R28 and R29 cases of the tracking
  run did not run in the release run, and its bench figures
  (``bench_min_cancellation_db`` 25.0) are those of 1.0's cases. The runs
  of the cases in the run record Slot matching and close tones were made
  in a tree with the patches applied at its root and are not affected.
  Found while measuring the testbench time: the 1.1 tracking log held
  channel 2 alone. Fixed in 6b8120f: every run of ``eco/design.json``
  names the copy's cases (``+cases=build/eco/tree/tests/cases``), and the
  patched bench fails a run that names none (seen to fail so).
* **The cross-kit workload did not reach the R28 and R29 cases.** It is
  the same for both releases, and no two of its tones lie within 16
  carriers on one channel. Fixed in ced9492: ``--close-tones`` adds, on
  channel 1, a tone 6.3 carriers above a tracked one from the channel's
  tenth symbol, and ``eco-cross-kit-reach`` runs the same workload on a
  copy of the patched RTL that prints the matcher's decisions. It must see
  a match where 1.1's rule and 1.0's differ (a located carrier taken that
  is not the first in list order within 8 carriers of the slot) and a
  carrier kept from a slot by one under 8 carriers away; it saw one of
  each, and failed on the first four workloads tried, which reached
  neither or only the second. Release 1.0's workload is unchanged without
  the option.

The patched tree then changed in its bench alone. ``make eco-layout`` in
the working build synthesized the copy again and gave the same netlist
byte for byte, the same final DEF (SHA-256 ``0e819a64...``) and the same
final netlist as the release run, and drew the fill again.

Reruns in the working tree, on that layout:

.. code-block:: text

   signoff run signoff/pyrite_aci_eco.toml --record   (commit 6b8120f)
   SIGNOFF PASS pyrite_aci_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   wall 3,830 s
   bench     pass, increase_db 0.0, cancellation_db 26.4 to 33.4, 35.8 s of runs beside the other checks
   coverage  pass, 96.96% of lines, 94.70% of branches
   mutants   pass, 26 of 30 and 16 of 20 caught; survivors 0, 12, 25, 28, 99, 101, 104, 106
   gatesim   pass, all twelve runs on both netlists from four starts each
   setup +0.109 ns, hold +0.087 ns, 57.7 mW, as in the release run

   make eco-checks   (commit ced9492)
   10 passed, 0 failed: eco-flow-reports, eco-flow-check, eco-scan-sim, eco-equiv,
   eco-reset-sim, eco-cross-kit (close tones, 200,000 cycles, 0 mismatches),
   eco-cross-kit-reach, eco-port-record, eco-views, eco-integration-figures

The survivors are the release run's eight, and each stays as the run
record Mutant survivors gives it. The figures that sign-off records in
``runs/signoff.csv`` did not change.

Then the release bars and the test command:

.. code-block:: text

   make eco-signoff-release   (working tree, commit e865ab7, same layout)
   SIGNOFF PASS pyrite_aci_eco: 31 passed; not applicable: rebuilt, levels, faults
   real 55m53s

   .ci/run   (clean clone of e865ab7, empty HOME, beside the release bars)
   14 passed, 0 failed; ci: passed; 1,650 s

The release run of 8b0af3d (section Release run) then ran from a clean
checkout on these fixes. Release 1.0's files are unchanged by them, and
so is its sign-off.

Not run, and weaknesses
-----------------------

* ``make signoff`` leaves release 1.0's own release bars to ``make
  signoff-release``; they passed in the 1.0 release run of 497ea21 and were
  not run again.
* The kit's extra DRC rules are not part of the release run. They were
  run apart, whole die, on the filled 1.0 layout and on the filled 1.1
  GDS of the first release run, and passed on both with no marker (run
  record Extra and density DRC rules). The 1.1 file of the release run of
  8b0af3d was not compared with the one they read (section Release run).
* The flow's final report reads -0.03 ns of setup on an unchanged 1.0 path
  of slot 4, where sign-off reads +0.109 ns; listed in ``signoff/pending``.
  That path lost 0.35 ns in the flow's reading to wires that the change
  routed again around it and to 43 ps of clock arrival, which the change
  flow does not protect.
* The clock leaves of the new flops hang from branches of different depth
  in the 1.0 tree, so their insertion differs from their neighbours':
  sign-off's clock skew rose from 0.260 to 0.632 ns, inside its bound.
* The twelve runs of the 1.1 bench took 40.14 s in the whole sign-off of
  the release run of 8b0af3d, beside its other checks at four jobs, so
  they missed the 40 s of the specification by 0.14 s there, and 36.9 s
  in the same run's release bars. Sign-off passes
  its bench check with a note at this figure. In other runs they took
  35.8 s beside the sign-off's checks and 30.5 and 34.6 s with one job
  beside (run record Testbench run time). The first release run read
  41.3 s, on release 1.0's cases for two runs.
* Mutant 12 of the 1.1 draw survives; it changes the ports only in timing
  that the specification leaves free (run record Mutant survivors).
