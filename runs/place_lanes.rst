Routing lanes beside the outer SRAM columns
===========================================

With the west and east columns flush with the core edge, the first placement of
the 93,915-cell netlist met setup at the slow corner (+0.19 ns, ideal clocks) but
its global route overflowed by 2,357 tracks, 1,523 of them in the 30 um die
margin west of the pilot-error column::

    Metal2   312223   115936   37.13%   0 / 8 / 1817
    Total   3234195   916808   28.35%   4 / 9 / 2357
    [INFO GRT-9011] Tightest area (0.0, 417.6) (28.8, 446.4) um: 117% of what
    detailed routing can fill; 0.2% of the die is above 100%.

Cause
-----

Each channel opens at both ends. Its inner mouth meets a gap between columns,
but with the column flush with the core edge its outer mouth meets only the die
margin, which carries the power ring on TopMetal1 and TopMetal2 and leaves about
60 vertical tracks on Metal2 and Metal4. The nets of the west half of each
pilot-error channel leave by that mouth and run up and down the margin to the
band (y 300 to 600 um and 1,400 to 1,700 um). The CSI columns showed no such
overflow.

Fix
---

``flow/macros.tcl`` now leaves a 40 um lane between each outer column and the
core edge (``SRAM_EDGE_LANE``), blocked to cells, so the outer mouths have a
real routing channel. The gaps between the columns narrow from 224 to 184 um.

.. list-table::
   :header-rows: 1

   * - Outer columns
     - Overflow
     - Metal2 overflow
     - Tightest area
     - WNS (ns)
   * - flush with the core edge
     - 2,357
     - 1,817
     - 117 %, west margin
     - +0.19
   * - 40 um lane
     - 504
     - 462
     - 95 %, north-east gap
     - -1.95

The lane moved the placement enough to expose a setup path that the first run
had met by chance. ``place_repair.rst`` follows it.
