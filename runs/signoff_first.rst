First whole sign-off of the routed layout
=========================================

The whole sign-off ran once on the routed layout of ``route_first.rst``
(``signoff run signoff/pyrite_aci.toml``). Every check of the layout itself
passed, apart from DRC and LVS, which could not read the GDS in that run and
were run again alone. LVS then passed, and one part of DRC was still running
when this record was written. The open items are those of the bench, the gate-level
simulation and the register comparison, which fail on the synthesized netlist
as well as on the final one.

Layout and timing
-----------------

The checks of placement, macros, grid, routing, antennas, corners,
parasitics, slack, clocks, electrical limits, equivalence, structure and
crossings found nothing beyond rows of the pending list that no longer fail::

    PASS  slack        39 of 39 items passed
    figures: period_ns=7.8125 setup_slack_ns=0.29423 hold_slack_ns=0.036935
    note: 768 listed macro pins are held to the SDC's limits in place of their own
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.294 / +2.752 / +3.383
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.172 / +0.111 / +0.037
   * - Setup slack, shift, slow (ns)
     - +0.755
   * - Hold slack, shift, fast (ns)
     - +0.037
   * - Clock skew, port skew (ns)
     - 0.201, 0.064
   * - Mean latency of core_clk, slow corner (ns)
     - 2.075
   * - Largest clock slew at a register, typical (ps)
     - 58.7
   * - Router violations
     - 0
   * - Signal wire, vias
     - 7,476,578 um, 967,016
   * - Die, core, utilization
     - 6,226,620 um2, 5,921,331 um2, 67.2 %

Misses
------

None of the misses below comes from the layout:

* ``gatesim``: 16 of 24 runs fail, the same runs on the synthesized and the
  final netlist, all on ring read-back (``MISMATCH ring at 498273.105 ns, ring
  edge 9965: in 1 30409fe0 -> dut 1 3440a73c, expected 1 3440a740``).
* ``power`` and ``ir`` did not run, since the workload fails on the final
  netlist in the same way.
* ``rtl``: 5,319 of 18,512 registers' next states differ from the RTL, and 844
  registers of the RTL have no partner, while ``equiv`` proves the final
  netlist equal to the RTL.
* ``bench``: ``pilots_sparse`` and ``fractions`` fail on the RTL as listed,
  and ``mutants`` and ``coverage`` wait on them.
* ``record``: ``runs/signoff.csv`` has no row until a run with ``--record``.

A first attempt on an earlier layout stopped before any check of the layout:
the final netlist could not be read because a scan enable buffer and its net
had one name (``route_first.rst``).

DRC and LVS
-----------

The whole run started while the flow was writing the same GDS again, so both
decks met a cut-off file::

    error run: build/flow/results/ihp-sg13g2/pyrite_aci/base/6_final.gds is not a
    readable layout: Unexpected end-of-file (position=111960064, ...)

The flow now merges the GDS only when the final DEF is newer than it, and
``signoff run --only drc,lvs`` was run on the finished file. LVS passed::

    FAIL  lvs          10 of 11 items passed, 1941 s
            fail pending/*: nothing fails under the pending row pyrite_aci:lvs: remove the row
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

DRC runs the kit's main deck in tiles (front end, back end, wells) and its
extra rules in six parts. After 77 minutes the main deck and five parts of the
extra rules had ended with no marker, and one part of the extra rules was
still running, so DRC has no verdict yet and counts as failed until that run
ends (its report will be ``build/route/signoff_decks/report.json``).
