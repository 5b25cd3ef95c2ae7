First routed layout
===================

The netlist of 105,403 cells was taken through global and detailed routing to
the GDS with the flow in ``flow/``: eight threads, slow and fast corners, the
clock tree bounded to 0.2 ns of skew (``cts_skew.rst``) and the SRAM views with
their output limit repaired (``sram_output_limit.rst``). From the synthesized
netlist to the merged GDS the flow takes about 130 s on this machine, 12 s of
it in detailed routing.

Global route
------------

Metal2 to Metal5 carry the signals, with 65 % of Metal2, 50 % of Metal3 and
15 % of Metal4 and Metal5 held back from the global router. The route ends
with some gcell edges over that reduced capacity, none over the real one::

    [INFO GRT-9010] 321 gcell edges exceed the adjusted capacity by 391 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1036.8, 532.8) (1065.6, 561.6) um: 111% of what
    detailed routing can fill; 0.0% of the die is above 100%.

Setup met at the global route with +0.36 ns, and hold repair added 204
buffers there. ``congestion.png`` is a congestion map of the same
placement, globally routed in OpenROAD with the same layer settings. The
crowded areas are the gaps between the SRAM columns where they open into the
band (the tightest gcell lies in the west gap, beside the middle column's
inner south SRAM), the row of north channels and the middle of the band. The
vertical stripes are the via stacks under the TopMetal1 straps.

Detailed route
--------------

Fill cells (``sg13g2_fill_*`` only, no decap) are placed ahead of the router.
The router converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 1015.
    [INFO DRT-0199]   Number of violations = 54.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 260 antenna violations.
    [INFO GRT-0302] Inserted 256 jumpers for 260 nets.
    [INFO GRT-0015] Inserted 18 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Antenna repair added 5 diodes after global routing and 20 diodes and 256
jumpers after detailed routing, and both checks end clean. Signal wire is
7,476,578 um with 967,016 vias, none on TopMetal1 or TopMetal2.

Timing after routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup WNS, flow extraction (ns)
     - +0.32
     - +3.29
   * - Hold WNS, flow extraction (ns)
     - +0.15
     - +0.07
   * - Setup WNS, sign-off (ns)
     - +0.294
     - +3.383
   * - Hold WNS, sign-off (ns)
     - +0.172
     - +0.037
   * - Register clock arrivals of core_clk (ns)
     - 1.718 to 1.999
     - 0.776 to 0.887
   * - SRAM clocks against the register mean (ns)
     - -0.188 to +0.020
     - -0.069 to +0.012

TNS is zero at both corners. The worst setup path is an SRAM read into the
pilot-error capture register, the worst hold end an SRAM data input. Every
register of ``core_clk`` lies within 0.19 ns of the mean arrival, and the SRAM
clocks lie inside the registers' own spread, so no SRAM is clocked early on
purpose. 76 of the 1,692 SRAM input pins carry hold cells (156 cells, 44 of
them delay cells), and 155 of these stand in the SRAM channels. Fewer pins
needed them than planned, because the SRAM clocks came out a little ahead of
the registers rather than with them.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,056.130 x 2,037.420 um, 6,226,620 um2, aspect 1.500
   * - Core
     - 5,921,331 um2
   * - Utilization after the scan swap
     - 66.00 % (2,106,685 um2 of cells, 1,801,229 um2 of SRAM)
   * - Utilization of the routed layout
     - 67.20 % (2,177,766 um2 of cells without fill)
   * - Centre band, channels, gaps
     - 63.8 %, 25.8 %, 31.2 %

Scan enable buffer names
------------------------

The first sign-off run on a routed layout could not read the final netlist::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
    name was already created

The scan stitching named each enable buffer and the net it drives alike,
which DEF allows and a Verilog netlist does not. The buffers are now named
``scan_en_buffer_*``. The netlist then read, and equivalence with the RTL
passed in that run.

Not checked
-----------

The flow's extraction uses the platform's nominal rules at both corners, so
its hold figure at the fast corner is 0.03 ns more optimistic than sign-off's.
The whole sign-off of this layout is recorded in ``signoff_first.rst``.
