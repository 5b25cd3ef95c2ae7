Setup repair after detailed placement
=====================================

The run with routing lanes missed setup at the slow corner by 1.95 ns (TNS
-24.15 ns), on 22 endpoints, all in the slot correlators::

    Startpoint: u_sum_subtract.r_re[11]$_DFF_P_
    Endpoint: g_slot[4].u_slot.u_correlator.term_re[23]$_DFF_P_
     3    0.100    1.288    1.201    3.003 ^ _124726_/Y (sg13g2_nor2_1)
     6    0.139    1.443    1.733    4.736 v _136121_/Y (sg13g2_nand2_1)
                                     9.183   data arrival time
                                    -1.946   slack (VIOLATED)

Cause
-----

The residual leaves the sum-and-subtract unit at the east end of the band and
goes straight into the correlator multiplier of every slot in the same cycle.
Placement repair only fixes slew, load and fanout, and neither limit was broken:
a ``nor2_1`` and a ``nand2_1`` of the multiplier's first rank drove 0.10 and
0.14 pF of wire, 2.9 ns between them.

Fix
---

``flow/place_repair.tcl`` runs setup repair after detailed placement and
legalizes again. It inserted 1,108 buffers and resized 5,237 cells::

    worst slack max 0.23
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Setup repair after placement
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Cell area (um2)
   * - none
     - -1.95
     - -24.15
     - 504
     - 1,880,000
   * - yes
     - +0.23
     - 0.00
     - 426
     - 1,869,587

The worst paths of that netlist were then the SRAM reads (6.79 ns clock to
output, +0.23 ns into the capture register beside the pins) and the residual
into the correlators (+0.27 ns). The residual path carried a wire across the
band and a multiply in one stage. The netlist of 105,403 cells registers the
residual at each slot before the multiply, and no correlator path is among its
200 worst endpoints. Its 20 worst paths at placement are all SRAM reads into
the pilot-error capture registers (+0.20 ns), and so they stay behind the clock
tree (+0.12 ns).
