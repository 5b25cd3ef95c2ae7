Partial blockages over the channels and gaps
============================================

The floorplan puts a partial placement blockage (50 %) over each SRAM channel and
each gap between the columns, so that global placement does not pack their
mouths. The first placements of an early synthesis of the RTL (93,932 cells)
found both channels and gaps empty after placement, with the centre band at
71 %.

Cause
-----

Two things kept cells out. The macro placer, which the flow runs after the
SRAMs are already fixed, adds soft blockages of its own around fixed macros and
filled each 120 um channel with them. Global placement honours the partial
blockages as intended (24 % in the channels, 29 % in the gaps after global
placement), but detailed placement treats every partial blockage as a hard one
and moved every cell out of them::

    3_5 detailed placement, blockages kept
    average displacement       64.8 u
    max displacement          634.5 u
    delta HPWL                   26 %

Fix
---

``flow/keepouts.tcl`` removes the macro placer's soft blockages, and
``flow/release_blockages.tcl`` removes the partial blockages once global
placement has spread the cells. The floorplan check reads the blockages from
the floorplan DEF, where they still stand.

.. list-table::
   :header-rows: 1

   * - Blockages
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Band
     - Channels
     - Gaps
     - DP displacement (avg, max)
   * - kept through detailed placement
     - -1.30
     - -69.00
     - 87,686
     - 71.0 %
     - 0.0 %
     - 0.0 %
     - 64.8, 634.5 um
   * - released after global placement
     - +0.02
     - 0.00
     - 535
     - 59.9 %
     - 23.7 %
     - 28.9 %
     - 1.9, 195.8 um

Both runs are of the early synthesis, so their figures are not those of the
current netlist. The channels and gaps then hold the RAM-side registers, the
pilot-error logic and part of the locator, as the plan intends (R10).
