Release 1.0
===========

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` ran from a clean
clone of commit 497ea21, with an empty ``build/``, from 22:49 on 2026-12-24
to 00:41 on 2026-12-25, 6,727 s of wall time in all. All 17 of its steps
passed.
It rebuilt both syntheses, the layout flow with its ECO stage and the
density fill, ran the whole sign-off with ``--record``, the project's own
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
     - 34, 28
   * - flow to GDS with the ECO stage, density fill
     - passed
     - 215, 500
   * - whole sign-off, with ``--record``
     - SIGNOFF PASS
     - 2,531
   * - flow-reports, flow-check, scan-sim, equiv-scan, reset-sim
     - passed
     - 46, 37, 2, 130, 6
   * - cross-kit (200,000 cycles), port-record
     - passed, 0 mismatches
     - 36, 29
   * - views, integration figures, cross-kit-rtl
     - passed
     - 143, 550, 12
   * - release bars (``--release``)
     - SIGNOFF PASS, 30 checks
     - 2,428

Figures against the targets (sign-off of the release run):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - setup, slow corner, ``func``
     - 7.8125 ns with 0.23 ns uncertainty and 5% OCV
     - +0.134 ns (``shift`` +0.601 ns)
   * - hold, fast corner
     - 0.05 ns uncertainty
     - +0.060 ns (slow +0.249 ns, typical +0.155 ns)
   * - cell in to cell out
     - 16 clocks at most
     - 12 clocks
   * - throughput
     - one cell per clock
     - 1.0
   * - cancellation beside each tracked tone
     - at least 15 dB
     - 25.0 dB (worst run, tracking), 33.4 dB (fractions)
   * - size
     - about 105,000 cells
     - 112,188 cells at synthesis (19,816 flops), 131,566 placed instances
       with filler
   * - outline
     - at most 6,390,000 um2, 1.5:1, 66% at the swap
     - 6,389,401 um2, 3,095.82 x 2,063.88 um, 66.43% after the scan swap,
       67.72% after the tree and repairs
   * - scan
     - chains of at most 2,000 flops
     - 16 chains, 995 to 1,255 flops
   * - static IR drop
     - 3% per rail
     - 0.032% (0.379 mV) with every TopMetal2 strap fed
   * - clock skew, ``core_clk``
     - sign-off's bound
     - 0.260 ns, port skew 0.085 ns, worst clock slew 65 ps
   * - power, workload
     - none
     - 56.7 mW (clock 21.3 mW, leakage 0.03 mW)
   * - router and DRC violations
     - none
     - 0 and 0 (main and density rules on the filled GDS), LVS clean
   * - mutants, coverage
     - sign-off's bars
     - 90% and 70% (control) caught, 95.8% of lines and 92.2% of branches
   * - testbench time
     - twelve runs under 40 s
     - 38.1 s

Against the release run of ba63c80 the layout differs by the ECO stage
alone. The flow's extraction now gives each via its resistance from the
technology LEF (run record Hold at the fast corner, flow against
sign-off), so the ECO stage found five hold endpoints under its margin
instead of three and added 432 hold buffers instead of 103. Hold at the
fast corner rose from +0.044 to +0.060 ns, and the flow's own figure
(+0.064 ns) now lies 4 ps from sign-off's. Setup stayed at +0.134 ns.

The cross-kit comparison ran the sky130 reference netlist and the IHP
routed netlist (after the ECO stage) for 200,000 ``core_clk`` and 31,249
``ring_clk`` cycles with 0 mismatches. Its workload reached 5 window ends
on each of channels 0 and 1, 6 slots assigned and tracking, 5 of them
cancelling (650 read-backs with cancelling set, 1,650 output cells changed
by subtraction), 1,117 ring writes and 25,194 read-backs.

The views were read back in the run by ``scripts/views_readback.tcl`` in
OpenROAD and by KLayout: the LEF gives 3,095.82 x 2,063.88 um with 244
signal pins and VDD and VSS on TopMetal2, each Liberty corner holds the
cell, the netlist links with 131,556 instances and 244 ports, the SPEF of
each corner reads, both SDC files read with 2 clocks, and the GDS, with
fill, has the top cell pyrite_aci over the same outline. The port record
read the GDS before fill. Run by hand afterwards on the filled GDS of the
same build it passed with the same tables, and a later commit points it at
the filled GDS.

Not run or not met in this run: the kit's extra DRC rules, which the
sign-off leaves out at this size (run record Extra and density DRC rules
gives their separate run); the review findings R27 to R30 and R33, and FEF
parts (R15), are open (specification, design review). Sign-off's rtl
check reports 777 of 63,308 compare points, squarer partial products in
the correlators, as resting on 20,000 random cycles rather than a proof;
the project's equivalence check (equiv-scan) proved the routed netlist
equal to the RTL with scan held off.

The test command, ``.ci/run``, ran afterwards in a clean clone of commit
011c0dd (the release commit with records and documents) with an empty
``HOME`` and passed, 7 steps in 1,480 s.

Earlier runs
------------

A clean-checkout run of ba63c80 (18:44 to 20:26 on 2026-12-24, 6,106 s)
ended SIGNOFF PASS (29 checks) and passed the release bars (30 checks),
but the flow report check failed: it read the flow's timing of the layout
before the ECO stage (hold -0.030 ns). The check was pointed at the ECO
layout afterwards. That layout carried no fill, and the kit's density
rules, run apart, failed on it.

A clean-checkout run of 77c9d46, the first with the fill step, started at
21:23. Its fill and every project check passed, but the kernel ended the
sign-off process for lack of memory 1,374 s into the sign-off, during the
static IR analysis, while a run of the kit's extra DRC rules took another
15 GB beside it. The checks that had finished by then, slack among them
(+0.134 ns setup, +0.044 ns hold), passed. A run of the LVS check alone on
that run's filled GDS passed (1,291 s), and the density rules ran clean in
the extra-rules run before it was stopped. That extra-rules run went on
beside the release run's sign-off until free memory fell to 1 GB, 35
minutes in, and was stopped then. The extra rules on the release layout
started once the release run's sign-off had passed, beside its project
checks and release bars, with the kernel set to end them first if memory
ran short.
