Whole sign-off of the final layout
==================================

The RTL changed three times after the first routed layout: the start that
cuts its own channel's symbol became early, the locator's noise write went
to constant slices, and the slot correlator's products took two stages.
The layout was built again from the synthesized netlist of commit ab5885a
(110,233 cells) with ``make flow-final`` in about five minutes, and the
whole sign-off ran on it twice, the second time with ``--record`` to write
``runs/signoff.csv``. The second run ended::

    SIGNOFF OPEN pyrite_aci (not signed off): 23 passed; open: bench, coverage,
    mutants, gatesim, rtl, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

Every open item is on the pending list. The kit's extra DRC rules were left
out (``[decks] extra_rules = false``), because one of their parts was still
running after 68 minutes on the first layout, whose other five parts found
nothing. Density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Final layout
   * - Setup slack, func, slow (ns)
     - +0.294
     - +0.204
   * - Hold slack, func, fast (ns)
     - +0.037
     - +0.009
   * - Setup slack, shift, slow (ns)
     - +0.755
     - +0.463
   * - Clock skew (ns)
     - 0.201
     - 0.314
   * - Router violations
     - 0
     - 0
   * - Die (um)
     - 3,056.1 x 2,037.4
     - 3,095.8 x 2,063.9
   * - Utilization, placed
     - 67.2 %
     - 66.9 %
   * - Power, workload (mW)
     - not run
     - 61.9
   * - Static IR drop (%)
     - not run
     - 0.04
   * - gatesim runs passing
     - 8 of 24
     - 20 of 24
   * - Registers not matched by the rtl check
     - 5,319
     - 13

The gate-level runs that failed on the first layout compared a netlist
older than the RTL, and every netlist had lost the locator's noise writes
for channels 1 to 3: a variable part-select written under an asynchronous
reset was dropped when synthesis read the RTL. Both are gone. What fails
now:

* ``bench``, ``gatesim``: pilots_sparse and fractions on the locator's
  accuracy, the same on the RTL and on both netlists.
* ``mutants``, ``coverage``: they need every run to pass.
* ``rtl``: 13 registers of the delay line ``u_weight.error_q`` and
  ``u_weight.weight_delay[9]``, reshaped by synthesis. ``equiv`` passes,
  and the equivalence check proves the stitched netlist equal to the RTL.
* ``electrical``: ``max_cap33685/X`` drives 300.4 fF against 300 fF at the
  slow corner. No ECO was run.

The IR drop is measured with every TopMetal2 strap of the block fed, which
says little about the drop the chip's grid will add; the integrator's share
of the 3% is open. The fast-corner hold slack of 9 ps leaves no margin.
The project's own checks passed on the same layout: floorplan and scan,
TopMetal2 spacing on the DEF and the GDS, scan shift through all 16 chains,
four-state reset on the RTL and the routed netlist, and the 50,000-cycle
comparison of the sky130 reference with the routed IHP netlist (0
mismatches on 50,000 core and 7,812 ring cycles).
