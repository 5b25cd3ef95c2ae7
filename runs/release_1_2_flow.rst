Release 1.2 change flow
=======================

Release 1.2 is a functional change on the routed 1.1 layout. The flow was
built and exercised with an empty patch set before the RTL patches
(``eco/patches_1_2``) were written. This record covers the flow itself,
the balancing of the change's clock leaves, the setup row that release 1.1
left open, and setup of the real 1.2 change.

Flow
----

The change flow is one make template in ``eco/eco.mk``, instantiated once
a release. Each instance names its patch folders, its build folder, its
design description, the routed layout that it edits, the base release's
synthesized netlist for the equivalence sweep, its sign-off configuration
and the prefix of the cells and nets that it creates.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Input
     - Release 1.1
     - Release 1.2
   * - patches, in order
     - ``eco/patches``
     - ``eco/patches``, then ``eco/patches_1_2``
   * - routed layout edited
     - 1.0 after its repair stage
     - 1.1 after its repair stage
   * - old netlist of the sweep
     - 1.0 synthesis
     - 1.1 synthesis
   * - layout netlist
     - 1.0 final
     - 1.1 final
   * - targets, build folder
     - ``eco-*``, ``build/eco``
     - ``eco2-*``, ``build/eco2``
   * - design description
     - ``eco/design.json``
     - ``eco/design_1_2.json``
   * - name prefix
     - ``eco``
     - ``eco2``
   * - clock leaves balanced
     - no
     - 1.1's and its own

``make eco2-layout`` runs the whole change: patched copy, synthesis,
equivalence sweep against 1.1's netlist, edit, placement with the clock
step, route, routed repair, 1.1's repair stage and the density fill. The
project checks follow 1.1's (``make eco2-checks``), and ``make
eco2-frozen`` and ``make eco2-image`` write the frozen except list and the
picture of the change against the 1.1 layout. When the patches arrive, ``make
eco2-design`` writes the design description of the patched copy again if
they change its file lists.

Release 1.1 built through the template gives its released layout byte for
byte. It was rebuilt from its synthesis on, at four threads instead of
eight, after the template and again after the last script change:

.. code-block:: text

   eco: 115 registers added, 0 removed, 149 changed; 1911 cells copied, 0 nets reused, 494 ends rewired
   sha256 build/eco/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.def
   0e819a6430f715af6edf5503726c2955d5a6a5652533f457b7e1f8c7b7b31390

The synthesized netlist and the change list were also the same as those
of the 1.1 build that the rebuild replaced. With the empty patch set and no balancing, the 1.2 flow
passed the 1.1 layout through unchanged (the same final DEF), which shows
that it starts from the 1.1 routed database.

An empty patch set leaves the edit with nothing to do. To exercise it, a
throwaway patch (not committed) that adds an 8-bit register to the weight
unit's noise selection was applied after 1.1's in a copy of the tree, and
``make eco2-repair`` was run on it with its own 1.2 build folder:

.. code-block:: text

   eco: 8 registers added, 0 removed, 16 changed; 112 cells copied, 0 nets reused, 40 ends rewired
   eco: eco2_clock_leaf_1, a copy of clkbuf_leaf_399_core_clk, clocks 8 new flops from clknet_11_44__f_core_clk
   eco: eco2_clock_leaf_1 round 1, from clknet_11_44__f_core_clk to clknet_11_46__f_core_clk, sg13g2_buf_8:
        flops at 2.270 ns, were 2.344 ns, against 2.263 ns of 52 registers within 100 um
   eco: 281 nets to route again
   finish report: worst slack max -0.03, tns max -0.05 (the slot 4 path below)

The copied cells, ties and leaves took the prefix ``eco2``, and the route
left no violation. It took 3 min 34 s from the patched copy to the final
report.

Clock leaves
------------

Release 1.1 hung each group of up to eight new flops on a copy of the
nearest leaf buffer whose branch had room. Two of those leaves (2 and 15)
were copies of leaves that feed clock gates, a stage earlier than the
flops around them, and their flops were clocked at 1.78 ns against 2.08
ns at the least in 1.0. Three branches took three new leaves each, and
their far wires tripled the branch nets (``clknet_11_68__f_core_clk`` from
26 to 68 fF), which made the old leaves on them up to 0.13 ns later. The
skew of the registers rose from 0.266 to 0.639 ns at the slow corner.

In the 1.2 flow, the placement step (``flow/eco_clock.tcl``) takes every
leaf of the changes, by name, and measures at the placement's estimate the
median insertion of the registers around it. It tries its own branch and
the twelve branches within 600 um whose insertion with its own stage added
comes nearest, in the two leaf sizes that most of the tree's leaves have
(``sg13g2_buf_4`` and ``_8``). Another branch qualifies when it feeds leaves
only, has room under the fanout limit of 8 and holds no other leaf of the
changes. The score is the leaf's error plus the shift that it gives the
branch's other loads, and a leaf stays where nothing scores better. Two
rounds are made. On the 1.1 layout, leaves 2 and 15 moved to branches of
flop leaves, and the thirteen others ended on their own branches in the
larger size, where the shorter stage brought their flops to their
neighbours' insertion.

.. list-table:: ``core_clk`` register insertion, integration figures (ns)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout
     - slow min
     - slow mean
     - slow max
     - slow skew
     - typical skew
     - fast skew
   * - 1.0
     - 2.076
     - 2.217
     - 2.342
     - 0.266
     - 0.200
     - 0.170
   * - 1.1
     - 1.780
     - 2.230
     - 2.419
     - 0.639
     - 0.437
     - 0.318
   * - 1.2, empty patch set
     - 2.076
     - 2.230
     - 2.415
     - 0.339
     - 0.247
     - 0.214
   * - 1.2
     - 2.081
     - 2.243
     - 2.455
     - 0.374
     - 0.244
     - 0.212

The 1.2 row is the real change, with its 58 new flops and three new
leaves. The minimum is 1.0's again. The maximum is still 1.1's, on slot 4's bank
gates (``g_slot[4].u_slot.u_update.g_bank[3]``), which were 1.0's latest
registers too. Their branch ``clknet_8_21__f_core_clk`` lost leaf 15 but
was routed again among 1.1's wires, and came to 105 fF against 81 fF in
1.0 at about the same length, while the trunk above it carries the new
leaves' load. The placement's estimate, which the step reads, puts the
shift of a new leaf on its branch at 0.01 to 0.03 ns, where the routed
branches of 1.1 moved by 0.1 ns.

Runs made while the step was developed, each judged at placement, then
routed:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Leaves' flops at placement (ns)
     - Flow setup, WNS / TNS (ns)
     - Slow skew (ns)
   * - 1.1 leaves as they are
     - 1.80 to 2.47
     - -0.03 / -0.05
     - 0.639
   * - any tree net as a branch
     - 2.270 to 2.336
     - -0.13 / -1.03
     - not measured
   * - leaf-feeding branches only, no second new leaf on a branch (kept)
     - 2.275 to 2.333
     - -0.03 / -0.05
     - 0.339
   * - each leaf taken off first, branch shift counted six times
     - 2.257 to 2.374
     - -0.06 / -0.16
     - 0.339
   * - the same, no branch whose registers launch paths under 0.4 ns
     - 1.808 to 2.416
     - -0.014 in the routed step
     - not measured

The second run hung leaves on inner nets of the tree, which feed one
buffer each (``clknet_11_39_0_core_clk`` took six in its first round), and
leaf 7 on ``clknet_11_66_0_core_clk``, the launch side of slot 4's
write-back path, whose clock came 90 ps later. The fourth put leaf 7 on
``clknet_12_28__f_core_clk``, the same path's launch branch. The fifth
left leaf 7 on ``clknet_8_22__f_core_clk``, ahead of the clock gates of
that path's capture side, with its flops at 1.81 ns: it read better setup
for that reason alone, and was not kept.

The setup row of slot 4
-----------------------

Release 1.1's flow report reads -0.03 ns on an unchanged 1.0 path, from
``g_slot[4].u_slot.u_update.wb_channel[0]`` into
``g_slot[4].u_slot.g_context[1].left[27]``. Read stage by stage against
the 1.0 layout, with the same extraction:

.. code-block:: text

                         1.0      1.1
   launch clock          2.396    2.439   clkbuf_8_21 +15 ps, clkbuf_leaf_94 +22 ps
   _185298_/Y  nor3_1    0.330    0.405   load 15 -> 20 fF
   _185313_/Y  a21oi_1   0.359    0.439   load 20 -> 24 fF
   data arrival          9.173    9.529
   slack                 +0.331   -0.010

The two nets ``_093235_`` and ``_093250_`` kept their own wires; their
extraction gained 4 to 5 fF of coupling to ``net38051``, ``net37744`` and
``net37891``, wires of 1.1's routed repair that run on Metal5 beside
them. The flow's extraction counts that coupling as load, sign-off's less
so. The launch clock lost 43 ps, the capture 18 ps.

Three attempts were made at that cause:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change
     - Routed step's reading (ns)
     - Flow's final report, WNS / TNS (ns)
   * - 1. Clock leaves balanced (above), leaf 15 off the path's launch branch
     - -0.032
     - -0.03 / -0.05
   * - 2. Nets of the unchanged paths under 0.05 ns (254 nets, 36 paths) and the
       clock nets that the change routes again, routed again with double spacing
     - -0.142 before, -0.283 after
     - -0.28 / -3.27
   * - 3. Nets coupling 1 fF or more onto those paths, with 0.3 ns to spare,
       routed again with double spacing (at most 50)
     - -0.056 to -0.031; on the kept leaves -0.032 to -0.049
     - -0.03 / -0.14; -0.05 / -0.09

The first left the launch at 2.44 ns, since the path's branch, routed
again, came to 105 fF. The second forced the path's own nets into detours
through full channels: slot 0's and slot 4's multiplier paths fell to
-0.28 ns. The third moved the coupling wires off the path but not reliably:
the same rule, with the path's launch clock nets added, read -0.085 ns.
The second and third were taken out of the flow again. The row stays open
as ``eco2-flow/setup_slack`` at -0.03 ns, the same path and figure as
1.1's.

Setup of the 1.2 change
-----------------------

The 1.2 patches change far more than the trial patch did. The equivalence
sweep against 1.1's netlist and the edit read:

.. code-block:: text

   eco: 58 registers added, 20 removed, 2582 changed; 19834 cells copied, 0 nets reused, 2756 ends rewired
   eco: 19892 cells created, 58 of them flops, 20 registers to remove
   eco: 19921 cells added, 27725 nets with other pins

The subtraction guard rescheduled the datapath of each slot's update
engine. With the placement step as it was, the change routed with no
router violation but missed setup by 1.91 ns in the flow's final report.
The worst path runs from ``g_slot[1].u_slot.u_update.step[1]`` through the
step decode, the ``scale_value`` multiplexer and the shift and saturation
logic into ``b_first[15]``: 40 levels of nearly all new cells and 8.5 ns of
data path. Synthesis already reads -1.38 ns at this end.

The same cells read stage by stage on the placement's estimate and in the
final report:

.. code-block:: text

                             placement   final report
   eco2_173338/Y a22oi_1     21 fF 0.35 ns   30 fF 0.45 ns
   eco2_173410/Y a22oi_1     22 fF 0.32 ns   30 fF 0.44 ns
   eco2_186532/X a21o_2      47 fF 0.25 ns   80 fF 0.32 ns
   data arrival              9.67 ns         11.35 ns

Every load is larger once routed. Over 473 new nets of that first route,
the extracted wire capacitance was 1.29 times the placement's estimate,
and the final report scales the slow corner by 1.12 on top. The wires were
only 5 to 15% longer than their nets' bounding boxes, so detours are not
the cause. The path's 37 cells lie over 250 by 230 um and its wires add up
to 1,430 um, since the edit puts each new cell at the centre of what it
connects to and spreads them by a placement that does not see timing. The
placement step's repair aimed 1.0 ns past zero on the plain estimate to
allow for the wires, read the path at -0.61 ns and ended there. The routed
repair took it only from -1.71 to -1.49 ns.

Three attempts were made, each judged at the placement step first, on an
estimate with the routed capacitance (``ECO_WIRE_CAP_SCALE``), which
reads about as the final report does:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement step
     - After its repair, WNS / TNS (ns)
     - Routed step, before and after its repair (ns)
     - Final report, WNS / TNS (ns), failing ends
   * - as it was (plain estimate, repair aimed at +1.0 ns)
     - -0.61 / -33 (plain estimate)
     - -1.709 / -179.5, -1.494 / -173.3
     - -1.91 / -259.1, 360
   * - 1. estimate with the routed capacitance, the base flow's placement repair
     - -2.07 / -407
     - not routed
     -
   * - 2. as 1, repair aimed at -1.0, -0.5 and then +0.05 ns, area priced
       higher, ends within reach closed too
     - -2.28 / -406
     - not routed
     -
   * - 3. as 1, the new cells placed again, timing-driven, around the held
       layout (kept)
     - -1.29 / -251
     - -1.144 / -109.6, -0.312 / -30.6
     - -0.61 / -83.2, 231

The first read the new paths as they would route, but the repair found
the target out of reach, took fewer steps and took its logic rebuilds back
for their area. The second followed the repair's own notes on those
points, took 4 minutes, and left the worst path where it was: sizing and
buffering gain little on a chain of small gates whose loads are mostly
wire. It was taken out again.

The base flow closed release 1.0's -1.37 ns paths in its timing-driven
global placement (+0.03 ns there, before any repair), while the change
flow placed its new cells without timing. The third attempt places the
new cells again, timing-driven, at the change's density of 0.9, with every
held cell and clock leaf locked. That gained 0.8 ns at placement and 1.3
ns in the final report. The new cells moved 79 um on average from the
edit's places, 2,074 um at most, and no held cell changed.

With the third attempt, the final report reads -0.61 ns and TNS -83.2 ns
over 231 ends, all on the update engines' ``b_first`` and ``b_second``
registers behind ``step``. Hold is met (+0.085 ns at the fast corner), the
router left no violation, and slew and capacitance are within limits. The
routed repair ends 0.3 ns better in its own reading (-0.31 ns) than the
final report does: on these 40-level paths, its allowance for the slow
corner's 12% falls short. Four leaves of gated clocks
(``clkbuf_leaf_11__001089_`` and three more) drive 9 loads against the
fanout limit of 8. They come from the edit's fallback that clocks the new
``strike`` registers from their gate's nearest leaf net, and the layout
before the three attempts had the same four.

The change as the flow now leaves it, against the 1.1 layout
(``make eco2-frozen``, ``make eco2-image`` and the step logs):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Count
   * - cells copied by the edit
     - 19,834
   * - new cells after the placement step
     - 21,968
   * - cells of 1.1 removed (20 registers, the rest left without loads)
     - 12,129
   * - cells of 1.1 moved or resized
     - 54
   * - flops and clock leaves added
     - 58 and 3
   * - nets routed again
     - 29,762

Release 1.1, rebuilt from its synthesis on after these changes, gives the
same final DEF (SHA-256 ``0e819a64...``), since it sets none of the new
options.

A fourth attempt changed the RTL. The step decode (about 1.2 ns of the
worst path) now sits in three registers per update engine, set a step
ahead, so the scaler's operand and shift choices leave the path. The
bench and the update engine's unit testbench pass unchanged, and the
equivalence sweep then reads 73 registers added and 2,662 changed, with
25,516 cells copied. The final report moved to -0.89 ns, TNS -111.7 ns:
the ``b_first`` paths are gone from the top, and the worst path now runs
from ``wb_channel[0]``, an unchanged 1.1 register, through the channel
selection of the context and the amplitude's sum into ``a_re[11]``, again
almost all new cells placed by the change. The third attempt's -0.61 ns
stays the best figure, on the RTL without the select registers.

The same run found a fault of the edit that the trial patch had not
reached. New flops were grouped for a clock leaf by distance alone, so
the new bit of the configuration image held on the ring clock
(``u_ring_sync.cfg_held[134]``) was clocked from a core clock leaf, and
sign-off's crossing check read an unlisted crossing from
``u_ring.frame[8]``. Groups now take flops of one clock tree only, and the
crossing check passes. Release 1.1's new flops all share one tree, so its
final DEF is unchanged (``0e819a64...``, rebuilt after the fix).

The edit's fallback for a gated clock whose leaves all sit on full
branches (the update engines' ``strike`` registers) clocks the new flop
from the gate's nearest leaf net. Four such leaves then drive 9 loads
against the fanout limit of 8, which sign-off's electrical check reports.
The trees of those gates were built for exactly their sinks, so no leaf
or branch has room; a leaf split or a new branch level would be needed.

Stage times
-----------

The 1.2 flow with the empty patch set ran at four threads on four pinned
cores, and the 1.2 change at eight threads, unpinned:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Empty patch set
     - 1.2 change
   * - patched copy and synthesis
     - 48 s
     - 42 s
   * - equivalence sweep against 1.1's netlist
     - 17 s
     - 24 s
   * - edit
     - 5 s
     - 9 s
   * - placement with the clock step
     - 38 s
     - 57 s
   * - route
     - 7 s
     - 11 s
   * - routed repair
     - 25 s
     - 34 s
   * - repair stage, final report and GDS
     - 58 s
     - 42 s
   * - density fill
     - 563 s
     - not run

Project checks
--------------

``make eco2-checks`` on the 1.2 layout of the empty patch set:

.. code-block:: text

   == eco2-flow-reports passed, 50 s         9 passed, 1 listed as pending (setup_slack)
   == eco2-flow-check passed, 213 s
   == eco2-scan-sim passed, 4 s              16 chains pass, 19931 of 19931 scan flops
   == eco2-equiv passed, 154 s               Verdict: EQUIVALENT
   == eco2-reset-sim passed, 9 s
   == eco2-cross-kit passed, 70 s            200000 core_clk cycles, 0 mismatches
   == eco2-cross-kit-reach passed, 16 s      R29: 1, R28: 1 (of 28 matches)
   == eco2-port-record passed, 25 s
   == eco2-views passed, 177 s
   == eco2-integration-figures passed, 665 s  clock insertion and port timing at three corners
   10 passed, 0 failed

The flow report check failed on ``setup_slack`` before its row was added
to ``signoff/pending``. ``make eco2-frozen`` lists the ten leaves that the
clock step moved, and ``make eco2-image`` finds 14 cells moved or resized
and none added or removed against the 1.1 layout.

Fifth attempt: two-cycle paths, the edit's clock leaves, and setup closed
-------------------------------------------------------------------------

Read at sign-off on the fourth attempt's layout, the 304 failing ends
were all in the update engines and the matcher, and 68 of them, the
worst, ran from ``channel`` (``wb_channel`` in the netlist) through the
selection of the channel's context into ``a_re``. ``channel`` changes
only on a start, which sets step to 0, and ``a_re`` loads from the
channel's context only seven or more steps later; the scaler's shift
choices and ``right`` hold likewise before each load of ``b_first`` and
``b_second`` that depends on them. These paths got two cycles in the
functional mode's constraints (``eco/patches_1_2/03_two_cycle_paths_sdc.patch``),
each with an assertion in the engine, as the plan's section Two-cycle
paths of the update engine gives; two more kinds (``channel`` into the
multiplier's first stage, and into the fine stage's ``sure`` and
``near_new``) were found later on the layout below. The bench, the update
engine's unit testbench and the equivalence of netlist and patched RTL
are unchanged by them. Each assertion was made to fail on a copy of the
patched tree with a bad input, the unit testbench or the bench run on it:

.. code-block:: text

   channel changed at step 10          unit testbench: update: a_re loads from the channel's context on the
                                       edge after channel changed (aci_slot_update.sv, assertion failed)
   channel changed at step 12          unit testbench: update: the multiplier takes the channel's GUARD on the
                                       edge after channel changed (24,245 times, no other assertion)
   channel changed at fine step 9      bench, runs pilots_sparse, pilots_dense and three more: update: sure or
                                       near_new loads from the channel's context on the edge after channel changed
   scale_turn also set at step 2       unit testbench: update: b_first or b_second loads from the scaler on the
                                       edge after its shift choice changed
   right inverted at fine step 6       bench, runs tracking and random: update: b_first loads the
                                       interpolation step on the edge after right changed

The first copy with ``right`` loaded again at step 6 from the same
comparison passed, since ``right`` did not change; the check is on
changes, as the exception needs.

With the exceptions in its reading, synthesis built 122,683 cells, about
6,000 more than without them (115,557, the fourth attempt's count), and
the change copied 28,127 cells instead of 25,516. The synthesis script
now sets ``::synthesis_reading``, by which the constraints leave the
exceptions out; layout and sign-off read them. A change of the
exceptions alone then changes no netlist, and the change flow places the
change again when the constraints' content changes (``sdc.stamp``).

The edit met three faults of its own on the 1.2 change, each a pending
row of the fourth attempt, and was mended in ``flow/eco_edit.tcl`` and
``flow/eco_clock.tcl``:

* The trees of the clock gates are built of inverters, and the search for
  a leaf to copy took buffer leaves only, so every new flop of a gated
  clock (the strike registers, the frame counter's new bit and the ring's
  held status bits) fell back to the nearest leaf net, four of them at a
  fanout of 9. Where no buffer leaf has room, an inverter leaf fed from its
  own branch is copied now, which keeps the clock's sense and depth; the
  clock step leaves inverter leaves on their branch and size.
* A group of new flops took the eight nearest to its first, at any
  distance: one leaf net spanned 926 by 813 um, with 233 ps of clock slew
  at the typical corner. With ``ECO_LEAF_RADIUS`` (250 um for release 1.2)
  a group takes only flops within that distance of its first.
* A new load of an input port's signal could join the port's own net
  ahead of its input buffer (``ring_in_data[22]``). A port's net is no
  longer a candidate where its tree has another net.

Release 1.1 rebuilt through the changed scripts gives the same final DEF
(SHA-256 ``0e819a64...``), since none of the three cases arises there.

The floorplan and scan check (``scripts/check_floorplan.tcl``) now follows
inverters in the scan enable tree with their parity, as the chain trace
already did, and fails on a flop reached through an odd number of them.
On the fourth attempt's DEF it passes (19,984 of 19,984 reached); on a copy
with ``rebuffer40041`` made a buffer it fails: ``scan enable reaches 1
scan flops through an odd number of inverters``.

Each layout below was judged by the flow's final report, and the marked
ones by sign-off's ``--only`` runs as well. Rows 2 to 8 synthesized with
the exceptions in the reading, rows 9 to 13 without:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Layout
     - Flow's final report, WNS / TNS (ns)
     - Sign-off setup, WNS (ns), failing ends
     - Clocks and electrical
   * - 1. fourth attempt (before)
     - -0.89 / -111.7
     - -0.80, 304
     - slew 233 ps, fanout 9, one port unbuffered
   * - 2. three kinds of two-cycle path, old edit
     - -0.77 / -82.8
     - -0.67, 182
     - as before
   * - 3. the same, mended edit
     - -0.82 / -97.9
     - -0.72, 249 (rebuilt: the same DEF)
     - pass; frozen passes
   * - 4. as 3, and position and place of the context into ``a_re`` as
       two-cycle paths (the locator's write aborts the job), the position
       step comparing ``a_re`` with the limits' distances
     - -0.70 / -83.6
     - not run
     - not run
   * - 5. as 4, the position step's ``a_re`` from the twelve low bits
     - -1.09 / -156.8
     - not run
     - not run
   * - 6. as 5, without the subtraction after the sum
     - -0.97 / -146.4
     - -0.83, 301
     - pass
   * - 7. as 4 with the position step as in 1.1
     - -1.01 / -132.0
     - not run
     - not run
   * - 8. as 3 (rows 4 to 7 taken out again)
     - -0.82 / -97.9
     - see row 3
     - see row 3
   * - 9. as 3, synthesis without the exceptions
     - -0.22 / -4.6
     - -0.135, 13
     - not run
   * - 10. as 9, with the two later kinds in every step
     - -0.60 / -35.5
     - not run
     - not run
   * - 11. as 9, the two later kinds left out of placement only
     - -0.28 / -13.8
     - -0.21, 73
     - not run
   * - 12. as 9, the two later kinds left out of placement and routed
       repair; the repair stage repairs setup (margin 0.02 ns) against all
       five
     - -0.07 / -0.82
     - +0.008, 0
     - not run
   * - 13. as 12, the repair at a higher price of area, and the clock gates
       whose enable still misses take their clock through a buffer (kept)
     - -0.03 / -0.14
     - +0.025, 0; hold +0.069
     - pass; frozen passes with the new list

The rewrites of the position step (rows 4 to 6) are equal to 1.1's rule
(the last one was also compared over all 2^24 pairs of twelve-bit
operands), but each rewrite, and each exception while synthesis read
them, changed the synthesized netlist of the whole update engine, and the
change flow then places about 28,000 new cells again: the same sources
read from -0.70 to -1.09 ns across rows 3 to 8, which is more than any
one change was seen to gain. They left the path from ``a_re`` back to
itself at 40 levels of small cells (7.7 ns of 7.8), which synthesis maps
as ripple chains, its estimate of the layout reading the clock met with
0.009 ns to spare. The exception on the context's position and place
rests on the loop's bound and the locator's abort, which no bench run
reaches (a copy whose locator write does not abort passes the bench); its
gain was not seen apart from the spread, and it was taken out again, as
were the rewrites.

Row 9, with synthesis back at the fourth attempt's netlist, closed most
of it: 13 ends at sign-off, seven from ``channel`` into the multiplier's
first stage, ``near_new`` and ``sure`` (two-cycle, found here) and five
gating checks of the matcher's read-back clock gates at -0.03 ns or
better. Given all five kinds, the placement step (row 10) and then the
routed repair (row 11) each took another course and ended worse. Rows 3
and 8, which share their sources and options, gave the same layout, and
rows 9 and 12 the same routed layout before the repair stage, so the
spread comes from the sources, not from the run.
The change's placement and routed repair therefore read the three kinds
that they were settled with (``::eco_layout_reading``), and the repair
stage, the final report, sign-off and the views read all five, which is
the stricter way round for the layout steps. The repair stage's own
setup repair (row 12) stopped with room to spare at the default price of
area (RSZ-9933); at a higher price and with a buffer ahead of each clock
gate whose enable still missed (nine of the matcher's twenty read-back
gates, ``eco_gate_delay*``), the final report reads -0.03 ns on slot 4's
position step, where sign-off reads +0.025 ns on the same layout. The
flow's extraction gives nets more load than sign-off's, as it did for
release 1.1's row ``eco-flow/setup_slack``; the flow report check lists
it as ``eco2-flow/setup_slack``. The delay buffers and the gates behind
them are on the frozen except list (``scripts/eco_frozen.py``). The
hold repair that follows in the same stage did not run, hold meeting its
0.02 ns margin (+0.069 ns at sign-off).

.. code-block:: text

   eco: 73 registers added, 20 removed, 2662 changed; 25516 cells copied, 0 nets reused, 2881 ends rewired
   eco: 27787 new cells after repair (24843 of the edit's 25638 kept), 117099 held, moved 85.3 um on average
   [INFO RCX-0911] Round 3 kept: setup slack -0.220, total -6.731, hold slack 0.061     (routed repair, 3 kinds)
   eco: 9 clock gates take their clock through a buffer                                 (repair stage, 5 kinds)
   frozen: 15820 start cells removed, 136 moved, 6 resized, 73 flops and 23 clock leaves added,
           9 clock gates behind a new delay buffer
   check_floorplan: placed utilization 69.81%, scan enable 19984 scan flops reached: pass

Not run, and weaknesses
-----------------------

* The layout is the outcome of one course of the change's placement and
  routed repair among several that the same kind of change gave (rows 3
  to 13 above spread over 1 ns); the layout steps read three of the five
  kinds of two-cycle path because, given all five, they ended worse.
  Sign-off's margin is +0.025 ns at the slow corner, and the flow's final
  report reads -0.03 ns on the same layout.
* The exception on the context's position and place into ``a_re`` (row
  4) was not kept; a bench run with a locator write on the edge before a
  running job's position step does not exist.
* The estimate's scale of 1.29 was measured once, on the first route of
  the change, and is set as a number for the release. The base flow's
  placement repair was not tried without the timing-driven placement on
  the routed layout, nor the timing-driven placement with the old repair.
* The clock step judges at the placement's estimate, which reads a branch's
  shift about three times smaller than the routed layout does, and it
  cannot keep a branch that it routes again at its old capacitance.
* The nine delay buffers ahead of the matcher's read-back clock gates make
  their ten registers each about 0.1 ns later; their paths were read
  only through sign-off's slack, clocks and electrical checks.
* The setup row of release 1.1's layout (``eco-flow/setup_slack``) is open
  (section The setup row of slot 4).
