Capacitance limit of the SRAM outputs
=====================================

The first routed layout reached sign-off timing with +0.18 ns of setup slack
at the slow corner in the flow's own extraction, all of it on the SRAM reads
into the pilot-error capture registers. Global routing had added 548 buffers,
and still reported every SRAM data output as over its limit::

    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
    at 768 driver(s), such as u_pilot_error.g_ram\[2\].u_ram.u_macro/A_DOUT[32].
    u_weight.g_bank[5].u_ram.u_macro/A_DOUT[0]    0.00    0.01   -0.01 (VIOLATED)

Cause
-----

The SRAM's Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``6.4e-14`` in a
library whose capacitive load unit is the pF. The figure is a value in farads,
so the limit read by the timer is 6.4e-14 pF, which no wire meets. The load
index of the same pins' delay tables ends at 0.064 pF. Design repair kept
buffering the read nets for a limit that it could never reach, and each buffer
lengthened the binding read path.

Fix
---

The flow now reads run-time copies of the three SRAM views under
``build/flow/lib`` in which the limit is 0.064 pF (``flow/flow.mk``). Sign-off
still reads the kit's views and holds the 768 pins to the constraints' limits
as listed macro pins. The report scripts and the timing views read the kit's
views too, so their electrical reports keep showing the 768 pins.

.. list-table::
   :header-rows: 1

   * - SRAM view in the flow
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Routed WNS, hold WNS (ns)
     - Repair buffers at the end
     - Sign-off setup, hold (ns)
   * - the kit's
     - +0.20
     - +0.12
     - +0.18, +0.04
     - 7,124
     - passed (figures not kept, the run was stopped in DRC)
   * - limit of 0.064 pF
     - +0.40
     - +0.28
     - +0.32, +0.07
     - 6,198
     - +0.294, +0.037

Routed figures are the flow's extraction with the nominal rules at both
corners. The sign-off figures are those of ``signoff --only slack,electrical``
on the second layout, with max RC at the slow corner and min RC at the fast
one. Both layouts routed with no router violation.
