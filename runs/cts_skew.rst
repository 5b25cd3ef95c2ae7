Bound on clock skew
===================

The first clock tree, built with the flow's defaults and eight sinks a cluster,
met setup and hold after repair (+0.11 and +0.10 ns, 93,915 cells), but spent
skew on data paths::

    Clock net "core_clk"
     Latency 1162.2 - 1999.9 ps, skew 837.7 ps, largest slew at a register 85.2 ps

The SRAM clocks arrived between 1.22 and 2.08 ns against a register mean of
1.98 ns. The plan allows no useful skew on the SRAMs (R11), and sign-off holds
the registers on port paths to within 300 ps of the mean arrival.

Fix
---

The tree is now built with a skew limit of 0.3 ns (``tools/flow_tools.mk``).
On the netlist of 105,403 cells::

    Latency 2035.6 - 2362.7 ps, skew 327.1 ps, largest slew at a register 102.2 ps
    By the timer the registers of core_clk lie 547.0 ps apart, over all ways and
    edges, derates included.
    Found 728 endpoints with hold violations.
    Inserted 626 hold buffers.
    worst slack max 0.12
    worst slack min 0.10

The tree's own skew came out 27 ps over the limit it was given, and the
timer's spread with derates is 547 ps, so the port skew at sign-off still has
to be measured. The two runs are of different netlists, so only the skew
figures compare.

Not checked yet: clock-pin slew at every corner, port skew by sign-off's rule,
and whether the hold buffers on the SRAM inputs stand in the channels.

Tighter bound
-------------

The tree builder counts a reserve for routing into its bound and may overrun
it, so the bound is now 0.2 ns. On the same placement of the 105,403-cell
netlist::

    Latency 1998.0 - 2227.0 ps, skew 229.0 ps, largest slew at a register 100.7 ps
    By the timer the registers of core_clk lie 440.2 ps apart, over all ways and
    edges, derates included.

.. list-table::
   :header-rows: 1

   * - Bound
     - Tree skew
     - Timer spread
     - Clock buffers (core_clk)
     - Hold buffers
     - WNS, hold WNS after repair (ns)
   * - 0.3 ns
     - 327.1 ps
     - 547.0 ps
     - 3,462
     - 632
     - +0.12, +0.10
   * - 0.2 ns
     - 229.0 ps
     - 440.2 ps
     - 3,434
     - 513
     - +0.12, +0.09

The SRAM clocks then arrive between 0.19 ns before and 0.00 ns after the mean
register arrival at the slow corner, inside the registers' own spread (0.19 ns
before to 0.04 ns after), so no SRAM is skewed on purpose. The routed figures
are in ``route_first.rst``.
