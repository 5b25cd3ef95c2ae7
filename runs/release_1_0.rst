Release 1.0
===========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` ran from a clean
clone of commit ba63c80, with an empty ``build/``, from 18:44 to 20:26 on
2026-12-24, 6,106 s of wall time in all. Of its 16 steps, 15 passed and one failed, so make ended with an error.
It rebuilt both syntheses, the layout flow and
its ECO stage, ran the whole sign-off with ``--record``, the project's own
checks, the views and the integration figures, and then the release bars.

Verdict lines:

.. code-block:: text

   SIGNOFF PASS pyrite_aci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pyrite_aci: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Steps of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - synthesis, sky130 synthesis
     - passed
     - 41, 29
   * - flow to GDS, ECO stage
     - passed
     - 198, 53
   * - whole sign-off, with ``--record``
     - SIGNOFF PASS
     - 2,496
   * - flow-reports (the flow's own final report)
     - failed, see below
     - 44
   * - flow-check, scan-sim, equiv-scan, reset-sim
     - passed
     - 46, 3, 128, 7
   * - cross-kit (200,000 cycles), port-record
     - passed, 0 mismatches
     - 35, 28
   * - views, integration figures, cross-kit-rtl
     - passed
     - 68, 579, 16
   * - release bars (``--release``)
     - SIGNOFF PASS, 30 checks
     - 2,335

The flow-reports step failed on ``flow/hold_slack: worst -0.030 ns``. The
step read the flow's timing of the layout before the ECO stage, whose hold
repair (margin 0.02 ns) is what sign-off judges. Sign-off of the ECO layout
gave +0.044 ns of hold at the fast corner. The check was pointed at the
ECO layout afterwards (commit after the release), and run by hand on the
release build it passed: ``flow/hold_slack: worst +0.086 ns``, 10 of 10
items.

Figures against the targets (sign-off of the release run):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - setup, slow corner, ``func``
     - 7.8125 ns with 0.23 ns uncertainty and 5% OCV
     - +0.134 ns (``shift`` +0.593 ns)
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.044 ns (slow +0.231 ns)
   * - cell in to cell out
     - 16 clocks at most
     - 12 clocks
   * - throughput
     - one cell per clock
     - 1.0
   * - cancellation beside each tracked tone
     - at least 15 dB
     - 25.0 dB (worst run, tracking)
   * - size
     - about 105,000 cells
     - 112,188 cells at synthesis, 131,237 placed instances with filler
   * - outline
     - at most 6,390,000 um2, 1.5:1, 66% at the swap
     - 6,389,401 um2, 3,095.82 x 2,063.88 um, 66.43% after the scan swap
   * - scan
     - chains of at most 2,000 flops
     - 16 chains, 995 to 1,255 flops
   * - static IR drop
     - 3% per rail
     - 0.032% with every TopMetal2 strap fed
   * - clock skew, ``core_clk``
     - sign-off's bound
     - 0.260 ns
   * - power, workload
     - none
     - 56.7 mW
   * - router and DRC violations
     - none
     - 0 and 0 (main rules), LVS clean
   * - mutants, coverage
     - sign-off's bars
     - 90% and 70% (control) caught, 95.8% of lines and 92.2% of branches

The cross-kit comparison ran the sky130 reference netlist and the IHP
routed netlist (after the ECO stage) for 200,000 ``core_clk`` and 31,249
``ring_clk`` cycles with 0 mismatches. Its workload reached 5 window ends
on each of channels 0 and 1, 6 slots assigned and tracking, 5 of them
cancelling (650 read-backs with cancelling set, 1,650 output cells changed
by subtraction), 1,117 ring writes and 25,194 read-backs.

The views were read back after the run by ``scripts/views_readback.tcl``
in OpenROAD and by KLayout: the LEF gives 3,095.82 x 2,063.88 um with 244
signal pins and VDD and VSS on TopMetal2, each Liberty corner holds the
cell, the netlist links with 131,227 instances and 244 ports, the SPEF of
each corner reads, both SDC files read with 2 clocks and source nothing,
and the GDS has the top cell pyrite_aci over the same outline. The release
run itself wrote one SPEF for all corners and Liberty timed on it; the
per-corner SPEF and Liberty were made afterwards on the release build by
the flow's view targets of a later commit, and the readback ran on those.

Not run or not met: the kit's extra DRC rules and its density rules
(left out at this size, and the density rules fail for lack of fill, run
record Extra and density DRC rules); the testbench took 41 to 47 s of
simulation in these runs against the target of 40; the review findings
R27 to R30 and R33 are open (specification, design review).
