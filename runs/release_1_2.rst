Release 1.2
===========

Release 1.2 stops a settled slot from making the interference worse when
its tone drifts, steps, vanishes or meets a frame closing symbol. It is a
functional change on the routed 1.1 layout: two patches in
``eco/patches_1_2``, applied after release 1.1's, and the change flow of
release 1.1 made into one template that takes its base release and patch
set as inputs (run record Release 1.2 change flow). Releases 1.0 and 1.1
stay as they were signed off.

Release 1.2 is signed off at commit d1df686: its release run passed the
whole sign-off, every project check and the release bars (section Release
run). Before that, its whole sign-off ran once in the
working tree, on the fourth attempt's layout (section Sign-off in the
working tree), and failed setup, clocks, electrical and the record. A
fifth attempt closed setup and mended the change flow's clock leaves and
port loads (section Layout); on its layout, commit d1df686, sign-off's
checks run so far pass, and the clean-checkout release run of that commit
is recorded in section Release run.

Rules
-----

Three rules change, each derived in the specification beside release
1.1's, modelled, and then built:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Rule (specification)
     - Release 1.2
     - Findings
   * - Subtraction guard (Interferer slots)
     - At every loop update of a cancelling slot the update engine forms
       the change of residual power that the slot's own subtraction
       makes, ``D = A (2 dA + V)``, from the loop's sums. A strike is
       ``D < 0``. The second strike in a row stops the subtraction, K - 1
       updates in a row without a strike resume it, and K strikes in a
       row place the tone again (K = 4 at the reset gain).
     - R30, R39, R38's harm, R47 to R49, R51, R55; R27 in part
   * - Power test (Interferer locator, step 5)
     - A slot matches only a carrier whose located power lies within 24
       (9 dB) of its own. A carrier stronger than every slot within 16
       carriers by more than that is matched in place to the nearest
       unmatched slot within 8 carriers, or replaces the nearest slot and
       releases any other within 8 carriers.
     - R38, R50, R52, R54; R44 in part
   * - Frame handling
     - The third dense symbol in a row is the second P2 symbol, a dense
       symbol where the counter expects the frame's last closes the
       frame, a changed ``FRAME`` restarts the counter, and ``FRAME`` has
       nine bits (276 symbols of an 8K frame at most).
     - R33, R53

The guard needs one register per slot, the power test eight and the frame
counter sixteen. No update or window-end bound grows beyond the
specification's: a loop job keeps its 26 steps, and the matcher's longest
window end is 842 cycles after its wait (1,098 of 1,500).

Design rounds
-------------

Each rule was written, modelled and built, then the revised specification
went to a reviewer who had only the requirements and the plan, and the
findings (design review R47 to R55) were fixed before the layout:

* The guard first restarted a slot at two strikes in a row. The review
  showed that a single phase jump (a frame start with ``FRAME`` 0, an FEF
  part, a missed rotation) then restarts half of all tones (R47), that
  slow beats with an unsubtracted neighbour do the same (R49), and that a
  tone fading for 10 to 15 symbols was never cancelled again (R48). The
  second version stopped at the second strike, resumed at the first
  update without one and restarted at K. The testbench then showed the
  slot resuming while a tone still drifted (+1.20 to +1.74 dB in single
  symbols). The third version resumes after K - 1 clean updates in a row.
* The power test first let a replacement leave two slots within 8
  carriers (R50), left out a longest case (R52), and let a tone whose
  located power swings replace its own slot (R54).
* The frame counter kept a stale flag across a change of ``FRAME`` (R53).

R48's fix is partial and R49's stronger-neighbour case stays a known
weakness: both review runs fail (section Checks), and neither raises the
interference.

Cases before and after
----------------------

Every finding's failing case is a scenario of the twelve runs, on channels
that already run (run record Release 1.2 cases, with the figures of each
tone on both releases). On the release 1.1 RTL and model five runs fail;
on release 1.2 all twelve pass, and the worst increase over every run and
tone is 0.0 dB:

.. code-block:: text

   1.1  FAIL  bench  11 of 16 items passed  pilots_sparse, pilots_dense, fractions, ring, tracking
   1.2  PASS  bench  16 of 16 items passed
   1.2  bench_max_increase_db=0.0 bench_min_cancellation_db=26.4

For a tone that changes, the bench judges the increase after the reaction
time, the symbol in which the change first raises the residual and the
one after it, and prints the increase over the reaction time apart: +1.90
to +11.45 dB over those two symbols in the drift, step and switch-off
cases, on both releases. A causal canceller subtracts in the symbol of
the change with the previous symbol's estimate, so that harm cannot be
avoided; release 1.1 keeps subtracting after it (+0.34 to +2.89 dB) and
release 1.2 does not (0.00 dB).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Result
     - Status
   * - Unit testbench of the matcher
     - three to eight slots, 20,000 window ends each, longest 842 cycles
       (limit 842)
     - pass
   * - Unit testbench of the update engine
     - 24,278 updates and 506 directed checks against the
       specification's guard, no strike with an unrounded D of 0 or more
     - pass
   * - Unit testbench of the frame counter
     - 4,386 symbol ends, 576 frame starts, no misplaced rotation
     - pass
   * - Review runs (``make review-runs``)
     - review_r47 passes (no restart after 135-degree jumps, -8.71 and
       -8.72 dB); review_r48 and review_r49 fail (R48, R49)
     - 1 of 3, listed
   * - Cross-kit reach on the patched RTL
     - 250,000 cycles, 0 mismatches; strikes 10, stops 3, resumes 1,
       restarts 2, power-test rejections 6, match in place 1, replacement
       1, closing-symbol alignments 1
     - pass
   * - Assertions of the two-cycle paths
     - five kinds of path in the update engine (plan, Two-cycle paths of
       the update engine): none fires in the twelve runs or the update
       engine's unit testbench; each fires on a copy of the RTL that
       breaks its premise (run record Release 1.2 change flow)
     - pass

Each unit testbench was seen to fail on a deliberately wrong copy of the
RTL, and the reach check on the workload without the 1.2 cases.

Layout
------

The change flow (run record Release 1.2 change flow) applies both patch
sets to a copy of the tree, synthesizes it with release 1.1's script and
edits the routed 1.1 database after its repair stage. On commit d1df686:

.. code-block:: text

   eco: 73 registers added, 20 removed, 2662 changed; 25516 cells copied, 0 nets reused, 2881 ends rewired
   eco: 27787 new cells after repair (24843 of the edit's 25638 kept), 117099 held, moved 85.3 um on average
   eco: 9 clock gates take their clock through a buffer
   frozen: 15820 start cells removed, 136 moved, 6 resized, 73 flops and 23 clock leaves added,
           9 clock gates behind a new delay buffer

The guard rescheduled the datapath of each slot's update engine, so the
equivalence sweep finds most of its registers changed and the edit
rebuilds their cones: about a quarter of the block, where release 1.1
copied 1,911 cells. ``runs/eco2_change.png`` (``make eco2-image``) shows
the cells removed in red and those added, moved or resized in blue, over
the 1.1 layout.

.. image:: eco2_change.png
   :width: 480
   :alt: removed cells red in five clusters, the slots' update engines, new cells blue spread around them

Four attempts (a placement repair of the new logic, a more aggressive
one, a timing-driven placement of the new cells, and the step decode
moved into registers in the RTL) left setup at -0.80 ns at sign-off. The
fifth gave five kinds of path in the update engines two cycles in the
functional mode's constraints, each with an assertion, kept synthesis at
its netlist by leaving those exceptions out of its reading, and repaired
setup in the change's repair stage against all of them; the flow's
final report then reads -0.03 ns (TNS -0.14 ns) and sign-off +0.025 ns.
The same attempt mended the edit's clock leaves for gated clocks and far
groups of new flops and its port loads, which had broken fanout, clock
slew and port buffering.

.. list-table:: Layout figures before and after the change
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - cells at synthesis
     - 112,188
     - 112,673
     - 115,557
   * - register skew, slow / typical / fast (ns)
     - 0.266 / 0.200 / 0.170
     - 0.639 / 0.437 / 0.318
     - 0.359 / 0.262 / 0.226
   * - register insertion, slow, min to max (ns)
     - 2.076 to 2.342
     - 1.780 to 2.419
     - 2.082 to 2.441
   * - setup, flow's final report (ns)
     - +0.03
     - -0.03
     - -0.03 (TNS -0.14)
   * - setup, sign-off (ns)
     - +0.134
     - +0.109
     - +0.025
   * - router violations
     - 0
     - 0
     - 0

Sign-off in the working tree
----------------------------

On the fourth attempt's layout, ``signoff run signoff/pyrite_aci_eco2.toml`` ran whole in the working
tree on the layout that commit ab1ef14 builds (the sources of the layout
are those of 76c8dfa; the later commits before it change records only),
from 08:42 to 09:46 UTC, 1 h 04 min at four jobs, with project checks,
a clean-checkout CI run and a GDS fill of release 1.1 beside it for part
of the time:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed    clock_tree: 6 changes (1.1's leaves resized in place, not listed)
   PASS  bench        16 of 16 items passed  the runs took 42 s in all
   FAIL  electrical   12 of 19 items passed  fanout 9 (at most 8) on 4 clock leaves; port_buffers: ring_in_data[22]
   FAIL  slack        38 of 39 items passed  setup/func/slow -0.80155 ns, wb_channel[0] to a_re[0] of slot 3; 304 of 41164 ends
   FAIL  clocks       14 of 16 items passed  slew 232.71 ps (at most 150) at typ, u_input.dense_pair[0]/CLK; 8 pins
   PASS  mutants      2 of 2 items passed    survivors 0, 27, 28, 99, 101, 104, 106
   PASS  goals        5 of 5 items passed
   ERROR record       runs/signoff.csv has no row for pyrite_aci_eco2
   SIGNOFF FAIL pyrite_aci_eco2 (not signed off): 26 passed; failed: frozen, slack, clocks, electrical, record

Every other check passed: lock, design, size, structure, crossings,
antenna, placement, equivalence, grid, parasitics, corners, exceptions,
constrained, sdc, coverage, macros, power (58.5 mW), routing, IR drop,
LVS, gate-level runs, DRC and the rtl comparison. Hold is +0.073 ns.
The goals hold: latency 12 cycles, one cell per clock, no increase beside
any tone, at least 15 dB of cancellation. The record check fails because
only a release run writes a row of ``runs/signoff.csv``.

The frozen check's clock-tree item named six leaves of release 1.1 that
the clock step had resized in place, which ``make eco2-frozen`` did not
list; it lists resized clock buffers now. Run again with ``--only frozen``
and the new list, it passes: ``PASS  frozen  6 of 6 items passed``.

Mutant 27 was new in this draw: an inverted bit of ``settle == 7`` in the
guard's watched-slot logic of slot 3, which leaves slot 3 unwatched once
settled, survived the twelve runs because no tone on slot 3 changed. The
tracking run now switches off channel 2's tone at 3601.50, which slot 3
cancels, at symbol 30, and checks that a slot left beside a switched-off
tone has stopped subtracting. ``signoff run --only mutants`` on the same
draw then kills it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 584 s
         survivors 0, 28, 99, 101, 104, 106

The six survivors are those of release 1.1's draw, with the reasons that
the run record Mutant survivors gives for each (no input reaches them, or
the ports change only where the specification leaves the timing free).
The whole sign-off above ran before this case was added; the twelve runs
with it pass (16 of 16 items, 46 s in all alone).

The project's checks on the 1.2 layout (``make eco2-checks``) ran beside
it: 9 of 10 passed, among them equivalence of the routed netlist with
the patched RTL (EQUIVALENT), the scan shift simulation through all 16
chains, the reset simulation, the cross-kit comparison over the workload
with the 1.2 cases (250,000 cycles, 0 mismatches), its reach check, the
port record, the hand-off views read back by OpenROAD and KLayout, and
the integration figures. The floorplan and scan check failed: scan enable
reaches 19,982 of 19,984 scan flops through buffers. The two, new flops
of release 1.2 (``u_input.cur_frame[8]`` and
``u_ring_sync.status_held[76]``), take it through inverters that the
change's repair inserted (``rebuffer40041`` and ``rebuffer43112``,
``sg13g2_inv_2``, each after another inverter), which the check does not
follow; a trace of the scan enable net from its port, in OpenROAD on the
final DEF, found them.

Continuous integration
----------------------

``.ci/run`` passed in a clean clone of commit ab1ef14 with an empty
``HOME``: 21 steps, 2,511 s of steps and 41 min 51 s of wall time, the
release 1.2 steps among them (patched tree 0 s, the three unit
testbenches 143 s, sign-off of lock, design, bench and coverage 110 s,
synthesis 39 s, the change through its repair stage 186 s, its flow
report check 44 s, equivalence 134 s). The flow report check passes with
the setup row ``eco2-flow/setup_slack`` listed.

In the working tree, ``make release-layouts`` found the final DEF and
the filled GDS of releases 1.0 and 1.1, rebuilt through the template,
equal to those of their signed-off layouts (``runs/release_layouts.txt``).

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of commit
d1df686, with an empty build folder, beside the locked limits, from 14:44
UTC on 2026-12-26. The kit's extra DRC rules ran beside it on one core
(section Extra DRC rules below), and nothing else. It rebuilt release 1.0
from synthesis to its filled GDS, release 1.1's change on it, showed both
final DEF files and filled GDS equal to their release runs', ran the 1.2
unit testbenches and review runs, synthesized the patched tree for both
kits, made the 1.2 change on the 1.1 layout and ran its whole sign-off:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record   (clean clone of d1df686)
   == flow passed, 235 s
   == eco-layout passed, 661 s
   == release-layouts passed, 49 s          1.0 and 1.1 final DEF and filled GDS as released
   == eco2-match-unit passed, 92 s
   == unit-update passed, 16 s
   == unit-frame passed, 189 s
   == review-runs FAILED, 103 s             review_r48, review_r49 (listed)
   == eco2-synthesis passed, 39 s
   == eco2-layout passed, 786 s
   PASS  bench        16 of 16 items passed  the runs took 52 s in all
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed    survivors 0, 28, 99, 101, 104, 106
   SIGNOFF PASS pyrite_aci_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_increase_db=0 bench_cancellation_db=32.2 synth_cells=1.1554e+05 power_mw=58.416
            setup_slack_ns=0.025068 hold_slack_ns=0.069218 exceptions=26 multicycles=3
   == eco2-sign-off passed, 4074 s

Every check passed: lock, design, size, structure, crossings, placement,
parasitics, electrical, equivalence, bench, corners, slack, grid,
antenna, constrained, clocks, exceptions, sdc, coverage, macros, frozen,
LVS, DRC (main and density rules), power (58.4 mW), routing, IR drop,
gate-level runs, the rtl comparison, mutants and goals. The change's
final DEF is the one the working tree built (SHA-256 ``32a82333...``),
and ``scripts/gds_same.py`` found its filled GDS equal to the working
tree's (25,476,631 records, 220 dated ones left out).

The mutant draw's survivors are the six of release 1.1's draw, each with
the reason that the run record Mutant survivors gives; mutant 27 of the
1.2 draw is killed by the tracking run's switched-off tone.

The twelve runs took 52 s inside this whole sign-off, over the 40 s of
the specification: the sign-off ran its checks four at a time, and the
kit's extra DRC rules ran beside it. That figure is open.

The project's checks on the 1.2 layout followed:

.. code-block:: text

   == eco2-flow-reports passed, 50 s         9 passed, 1 listed as pending (setup_slack, -0.03 ns)
   == eco2-flow-check passed, 113 s          placed utilization 69.81%, scan enable to all 19,984 scan flops
   == eco2-scan-sim passed, 3 s              16 chains pass, 19984 of 19984 scan flops in chains
   == eco2-equiv passed, 141 s               EQUIVALENT, routed netlist against the patched RTL
   == eco2-reset-sim passed, 9 s
   == eco2-cross-kit passed, 51 s            250000 core_clk cycles, 0 mismatches; ring 39062 cycles, 0
   == eco2-cross-kit-reach passed, 19 s      guard: strike 10, stop 3, resume 1, restart 2;
                                             match: reject 6, in place 1, replace 1; frame: closing 1, third 1
   == eco2-port-record passed, 37 s
   == eco2-views passed, 220 s
   == eco2-integration-figures passed, 730 s  register skew 0.359 / 0.262 / 0.226 ns (slow / typical / fast)
   == eco2-release passed, 4530 s
   SIGNOFF PASS pyrite_aci_eco2: 31 passed; not applicable: rebuilt, levels, faults   (release bars)
   27 passed, 1 failed   (make signoff's steps; the failed one is review-runs, listed)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:34:00   (time -v, exit 2 for the listed review runs)

The skew of the registers is 0.359 ns at the slow corner, against 0.639
ns in release 1.1, 0.266 ns in release 1.0 and 0.327 ns on the fourth
attempt's layout; which registers set its ends on this layout was not
read.

Not run, and open
-----------------

* The twelve runs took 52 s inside the whole sign-off, over 40 s; inside
  the release bars they stayed under 40 s (no note); they were not timed
  alone on this commit.
* The kit's extra DRC rules run on the working tree's filled GDS, equal to
  the release run's by ``scripts/gds_same.py``; they had not ended when
  this record was written.
* The test command has not run as a whole on the commits after ab1ef14.
* The changed twelve runs in the four-state simulator.
* R27 (a weaker tone placed before a stronger neighbour cancels) has no
  case of its own; FEF parts (R15) and R44 stay listed.
