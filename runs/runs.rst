Runs
====

Every run takes the IHP netlist of the full design through the flow in
``flow/`` (slow and fast corners, eight threads) and is timed at the slow
corner in the functional mode with ``constraints/pyrite_aci.sdc``, scan flops
and clock gates in. Placed runs have ideal clocks. Routed runs are timed with
the flow's extraction at both corners, and WNS and hold are the worst of the
two. Overflow is that of a global route of the cells on Metal2 to Metal5, in
tracks over the capacity that the layer adjustments leave (a placed run's
report route, a routed run's own global route). DRC is the router's count at
the end of detailed routing. Area is the standard-cell area without fill; the
twelve SRAMs add 1,801,229 um2. Hold is the ideal-clock figure at placement,
and after the clock tree the worst of both corners with the flow's 0.1 ns hold
margin left in. The netlist changed three times while these runs were made;
the rows of the netlist of 105,403 cells (18,523 scan flops) are the current
state, and the last row is the current layout, on which the whole sign-off
was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - channels blocked through detailed placement
     - early synthesis, 93,932 cells
     - placed
     - -1.30
     - -69.00
     - -0.33
     - 87,686
     - not routed
     - 1,878,000
     - 66.4 %
   * - partial blockages released after global placement
     - early synthesis, 93,932 cells
     - placed
     - +0.02
     - 0.00
     - -0.60
     - 535
     - not routed
     - 1,878,000
     - 66.1 %
   * - outer columns flush with the core edge
     - 93,915 cells
     - placed
     - +0.19
     - 0.00
     - -0.67
     - 2,357
     - not routed
     - 1,881,702
     - 66.2 %
   * - 40 um routing lanes beside the outer columns
     - 93,915 cells
     - placed
     - -1.95
     - -24.15
     - -0.64
     - 504
     - not routed
     - 1,880,000
     - 66.1 %
   * - lanes and setup repair after detailed placement
     - 93,915 cells
     - placed
     - +0.23
     - 0.00
     - -0.64
     - 426
     - not routed
     - 1,869,587
     - 66.0 %
   * - clock tree, skew unbounded
     - 93,915 cells
     - clock tree
     - +0.11
     - 0.00
     - +0.10
     - not measured
     - not routed
     - not measured
     - not measured
   * - placement as above
     - intermediate synthesis, 18,222 flops
     - placed
     - +0.02
     - 0.00
     - -0.54
     - 952
     - not routed
     - not recorded
     - not recorded
   * - clock tree, skew bounded to 0.3 ns
     - intermediate synthesis, 18,222 flops
     - clock tree
     - +0.05
     - 0.00
     - +0.15
     - 1,510
     - not routed
     - not recorded
     - not recorded
   * - placement as above
     - 105,403 cells
     - placed
     - +0.20
     - 0.00
     - -0.56
     - 334
     - not routed
     - 2,097,472
     - 65.8 %
   * - clock tree, skew bounded to 0.3 ns
     - 105,403 cells
     - clock tree
     - +0.12
     - 0.00
     - +0.26
     - 404
     - not routed
     - 2,163,842
     - 67.0 %

   * - clock tree, skew bounded to 0.2 ns
     - 105,403 cells
     - clock tree
     - +0.12
     - 0.00
     - +0.09
     - not measured
     - not routed
     - not recorded
     - not recorded
   * - routed, the kit's SRAM views
     - 105,403 cells
     - GDS
     - +0.18
     - 0.00
     - +0.04
     - 346
     - 0
     - 2,182,101
     - 67.3 %
   * - routed, SRAM output limit of 0.064 pF in the flow
     - 105,403 cells
     - GDS
     - +0.32
     - 0.00
     - +0.07
     - 391
     - 0
     - 2,177,766
     - 67.2 %
   * - final RTL (commit ab5885a), whole sign-off timing
     - 110,233 cells
     - GDS
     - +0.20
     - 0.00
     - +0.009
     - not read
     - 0
     - 2,264,140
     - 66.9 %

   * - ECO stage on the ab5885a layout, margin 5% on cap and slew
     - 110,233 cells
     - GDS
     - +0.205
     - 0.00
     - +0.073
     - not read
     - 0
     - not recorded
     - 66.9 %
   * - redesigned slots, five, frozen outline, ECO stage
     - 112,759 cells
     - GDS
     - +0.145
     - 0.00
     - +0.018
     - not read
     - 0
     - 2,317,600
     - not read
   * - release run, clean checkout of ba63c80
     - 112,188 cells
     - GDS
     - +0.134
     - 0.00
     - +0.044
     - not read
     - 0
     - 2,314,293
     - 67.7 %
   * - fill run, clean checkout of 77c9d46, sign-off ended for lack of memory
     - 112,188 cells
     - GDS with fill
     - +0.134
     - 0.00
     - +0.044
     - not read
     - 0
     - 2,314,293
     - 67.7 %
   * - release run, clean checkout of 497ea21, LEF via resistance in the flow's extraction
     - 112,188 cells
     - GDS with fill
     - +0.134
     - 0.00
     - +0.060
     - not read
     - 0
     - 2,316,686
     - 67.7 %
   * - 1.1 change, first layout
     - patched netlist, 1.0 layout
     - ECO routed
     - -0.97
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, placement repair 1 ns past zero
     - same
     - ECO routed
     - -0.16
     - -0.84
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, repair margins 1.5 and 0.8 ns
     - same
     - ECO routed
     - -0.83
     - -15.76
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, positions selected by channel first
     - RTL changed
     - ECO routed
     - -0.25
     - -2.50
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, positions through a register
     - RTL changed
     - ECO routed
     - -0.09
     - -0.23
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, position load ungated
     - RTL changed, reverted
     - ECO routed
     - -1.68
     - -129.44
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 change, clock leaves for new flops
     - positions through a register
     - ECO routed
     - -0.05
     - -0.10
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.1 release run, clean checkout of 8b0af3d
     - patched netlist, 112,673 cells
     - GDS with fill
     - +0.109
     - 0.00
     - +0.087
     - not read
     - 0
     - 2,334,674
     - 68.0 %
   * - 1.2 change, no 1.2 patch, clock leaves balanced
     - 1.1 patched netlist, 112,673 cells
     - GDS with fill
     - -0.03
     - -0.05
     - +0.075
     - not read
     - 0
     - 2,334,770
     - 68.0 %
   * - 1.2 change, 1.2 patches, placement as in 1.1
     - 1.2 patched netlist
     - GDS
     - -1.91
     - -259.1
     - met
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, new cells placed again timing-driven
     - 1.2 patched netlist
     - GDS
     - -0.61
     - -83.2
     - +0.085
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, scaler selects in registers
     - 1.2 patched netlist, 115,545 cells
     - GDS with fill
     - -0.89
     - -111.7
     - met
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, three kinds of two-cycle path, old edit
     - 1.2 netlist with the exceptions read, 121,645 cells
     - GDS with fill
     - -0.77
     - -82.8
     - +0.016
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, the same, mended edit (rebuilt once: the same layout)
     - as above
     - GDS with fill
     - -0.82
     - -97.9
     - +0.060
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, context's position into a_re two-cycle, position step compares the limits' distances
     - as above, RTL rewritten
     - GDS
     - -0.70
     - -83.6
     - +0.059
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, position step's a_re from twelve low bits
     - as above, RTL rewritten
     - GDS
     - -1.09
     - -156.8
     - +0.047
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, without the subtraction after the sum
     - as above, RTL rewritten
     - GDS
     - -0.97
     - -146.4
     - +0.042
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, context's position two-cycle, position step as in 1.1
     - as above
     - GDS
     - -1.01
     - -132.0
     - +0.054
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, synthesis without the exceptions
     - 1.2 netlist, 115,557 cells
     - GDS with fill
     - -0.22
     - -4.6
     - +0.061
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, five kinds in every layout step
     - as above
     - GDS
     - -0.60
     - -35.5
     - +0.076
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, two later kinds out of placement only
     - as above
     - GDS with fill
     - -0.28
     - -13.8
     - +0.060
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, two later kinds out of placement and routed repair, setup repair in the repair stage
     - as above
     - GDS
     - -0.07
     - -0.82
     - +0.061
     - not read
     - 0
     - not read
     - not read
   * - 1.2 change, as above, repair at a higher price of area and clock-gate delay buffers (d1df686)
     - as above
     - GDS with fill
     - -0.03
     - -0.14
     - +0.069 (sign-off)
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, first layout, 1.3's two-cycle paths
     - 1.4 patches
     - GDS
     - -3.90
     - -52.9
     - +0.049
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, reach in registers
     - as above
     - routed, stopped
     - -7.55 (routed)
     - -244.0 (routed)
     - +0.023 (routed)
     - not read
     - not read
     - not read
     - not read
   * - 1.4 change, fine-stage loads as two-cycle paths
     - as above
     - GDS
     - -2.68
     - -88.0
     - +0.030
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, the layout steps read them
     - as above
     - GDS
     - -1.26
     - -26.5
     - +0.044
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, floor and residual power in registers
     - as above
     - GDS
     - -0.56
     - -5.2
     - +0.034
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, quiet from the floor, two more two-cycle paths
     - as above
     - GDS
     - +0.02
     - 0.00
     - +0.035
     - not read
     - 0
     - not read
     - not read
   * - 1.4 change, L1's power read at step 0 (final)
     - as above
     - GDS with fill
     - +0.016
     - 0.00
     - +0.034
     - not read
     - 0
     - not read
     - not read
   * - 1.5 change, encoder and select at step 12
     - 1.5 patches
     - GDS
     - -0.29
     - -5.70
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.5 change, whole-bound compares at step 12
     - as above
     - GDS
     - -0.60
     - -18.63
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.5 change, decisions at step 13 as two-cycle paths
     - as above
     - GDS with fill
     - -0.06
     - -0.07
     - not read
     - not read
     - 0
     - not read
     - not read
   * - 1.5 change, one wire buffered in the repair stage (final)
     - as above
     - GDS with fill
     - 0.00
     - 0.00
     - not read
     - not read
     - 0
     - not read
     - 71.75 %

The 1.5 rows give the flow's final report of each layout of the 1.5 change
on the 1.4 layout (run record Release 1.5); sign-off read -0.049 ns on the
third and +0.041 ns on the last.

The 1.4 rows give the flow's final report of each layout of the 1.4 change
on the 1.3 layout (run record Release 1.4); the second was stopped in its
routed repair, and its figures are the routed repair's first reading.
Placed utilization of the final one is 71.19%.

The 1.2 rows give the flow's final report of the 1.2 change flow on the
1.1 layout, first with an empty patch set and then with the 1.2 patches
(run records Release 1.2 change flow and Release 1.2). Sign-off read
-0.80 ns on the scaler selects' layout; the rows after it are the fifth
attempt (run record Release 1.2 change flow, section Fifth attempt), on
which sign-off read -0.67, -0.72, -0.83, -0.135, -0.21, +0.008 and, on
the last, +0.025 ns. Their hold is the routed repair's reading unless
marked.

The seven rows of the 1.1 change give the flow's final report of each
layout of the change on the 1.0 database (run record Release 1.1); sign-off
read +0.070 ns on the last one. The 1.1 release run's row gives sign-off's
figures for the layout that later runs closed (run record Release 1.1,
section Timing closure). The five rows before them give sign-off
figures (worst of every mode and corner) rather than the flow's own; their
overflow was not read. The netlist of the last three of those is that of the redesign row with the fix of R36
in the slot update, 571 cells fewer. The fill run's layout is that of the
ba63c80 run, and the release run's differs from it by the ECO stage's 432
hold buffers. Utilization in those rows is sign-off's,
cells and SRAMs over the core after the tree and repairs; after the scan
swap it was 66.43 %.

Utilization counts standard cells and SRAMs over the core. Right after the scan
swap it was 66.06 % for the 93,915-cell netlist and 66.00 % for the
105,403-cell one. The records below give the cause and fix of each change:

* ``place_channels.rst``: partial blockages over the channels and gaps.
* ``place_lanes.rst``: routing lanes beside the outer SRAM columns.
* ``place_repair.rst``: setup repair after detailed placement, and the residual path.
* ``cts_skew.rst``: the bound on clock skew.
* ``sram_output_limit.rst``: the capacitance limit of the SRAM outputs.
* ``route_first.rst``: the first routed layout, its timing, outline and utilization.
* ``signoff_first.rst``: the whole sign-off of the routed layout.
* ``signoff_final.rst``: the whole sign-off of the layout from the final RTL.
* ``checks.rst``: the project's own layout checks, each seen to fail once.
* ``hold_compare.rst``: hold at the fast corner, the flow against sign-off, the repair margins, and the flow's via resistance.
* ``cancellation.rst``: the redesign of location and tracking, and the cancellation per tone.
* ``slot_count.rst``: cells by unit after the redesign, and the choice of five slots.
* ``drc_extra.rst``: the kit's extra and density rules, density open for lack of fill.
* ``release_1_0.rst``: the clean-checkout release run and its figures, and the two runs before it.
* ``bench_time.rst``: the testbench's run time and where it goes.
* ``mutants.rst``: the surviving mutants of the release run, the cases that catch two, and why the seven others are unreachable.
* ``eco_matching.rst``: the close-tone and matching cases on releases 1.0 and 1.1.
* ``release_1_1.rst``: the functional change on the 1.0 layout, its timing closure and its sign-off.
* ``release_1_2_flow.rst``: the change flow as one template for 1.1 and 1.2, the balancing of the changes' clock leaves, the attempts at 1.1's open setup row, and setup of the 1.2 change.
* ``cases_1_2.rst``: the cases of release 1.2's findings on releases 1.1 and 1.2, and the review runs of the guard.
* ``release_1_2.rst``: release 1.2's rules, design rounds, checks, layout and its sign-off in the working tree.
* ``flow_report_check.rst``: the flow report check against the figures of the pending rows.
* ``cases_1_3.rst``: the cases of release 1.3's mends and of the review of its rules, on releases 1.2 and 1.3.
* ``release_1_3.rst``: release 1.3's faults and mends, its change flow, and its sign-off in the working tree.
* ``cases_1_4.rst``: the cases of release 1.4's mends on releases 1.3 and 1.4, the Dx 3 measurements and the review of its rules.
* ``release_1_4.rst``: release 1.4's faults and mends, its change flow and timing, and its sign-off in the working tree.
* ``cases_1_5.rst``: the cases of release 1.5's mends on releases 1.4 and 1.5, the scratch draws and the rules weighed.
* ``release_1_5.rst``: release 1.5's faults and mends, its change flow and timing, and its sign-off in the working tree.
* ``release_layouts.txt``: digests of the signed-off 1.0, 1.1 and 1.2 layouts and of the 1.3 and 1.4 layouts (``make release-layouts-record``).

``eco2_change.png`` shows what release 1.2 changed on the 1.1 layout (``make eco2-image``), ``eco3_change.png`` what release 1.3 changed on the 1.2 layout (``make eco3-image``), ``eco4_change.png`` what release 1.4 changed on the 1.3 layout (``make eco4-image``), and ``eco5_change.png`` what release 1.5 changed on the 1.4 layout (``make eco5-image``). ``floorplan.png`` shows the release layout's cells and SRAMs, ``placed.png`` an earlier placement, ``routed.png`` the routed layout and
``congestion.png`` the global route's congestion over it.
