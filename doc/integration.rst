=============================
Pyrite-ACI integration notes
=============================

``pyrite_aci`` is delivered as one hard block on IHP SG13G2, a single flat
level with twelve 512x64 SRAMs inside. It sits between the shared FFT and
the demapper of the four-channel demodulator, runs its cell path on
``core_clk`` at 128 MHz and its register ring on ``ring_clk`` at 20 MHz, and
has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The cell bus enters on
the west edge and leaves on the east edge, and the ring, clock, reset and
scan pins are on the south edge. The function and the port behaviour are
given in the specification and the interface description. These notes give
what the chip needs in order to place, connect, power, time and test the
block.

Every figure in these notes comes from the release run (commit 497ea21,
five slots, 112,188 cells at synthesis, ``RING_NODE`` 4'h3) unless it says
otherwise. The pin, port timing, clock and scan chain tables are written by
``scripts/integration_tables.py`` from the reports of
``scripts/clock_report.tcl``, run at each corner, and of
``scripts/port_report.tcl``, run in each mode at the slow and fast
corners, on the final layout with the flow's extraction for that corner,
and from sign-off's report of the same layout. ``make -f
scripts/integration.mk integration-figures`` writes the reports to
``build/integration/``, and ``integration-table`` writes the tables again
for a new layout (``INTEGRATION_RESULTS`` names its result folder).

The same RTL also synthesizes for sky130, where it serves only as a
reference netlist. No sky130 view is handed off.


Hand-off views
==============

The Makefile has one target per view, and each takes its view from the
final layout, after the ECO stage of the layout flow. ``make views`` makes
all six.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - View
     - Target
     - Content
   * - GDS
     - ``make gds``
     - the block's layout merged with the layouts of the kit's standard
       cells and of the SRAM, with the density fill
   * - LEF
     - ``make lef``
     - abstract with the outline, signal pins, supply pins on TopMetal2,
       and obstructions over the whole outline on Metal1 to TopMetal2
   * - Liberty
     - ``make liberty``
     - timing model per corner: slow (1.08 V, 125 C), typical (1.2 V,
       25 C) and fast (1.32 V, with the kit's standard cells at -40 C and
       its SRAM at -55 C), written without the port drivers of the
       constraints
   * - netlist
     - ``make netlist``
     - routed Verilog netlist, with the clock tree, the scan chains and the
       repair buffers
   * - SPEF
     - ``make spef``
     - parasitics of the routed block at each corner, from one extraction
       with its capacitance scaled by 1.12 (slow) and 0.88 (fast), as
       sign-off scales it
   * - SDC
     - ``make sdc``
     - constraints per mode, ``func`` and ``shift``, as read on the final
       layout, with the reference register of each port budget resolved

The constraint files of the source tree refer the port budgets to the mean
clock arrival through a procedure of the installed sign-off command, so in
a chip-level timing run the SDC view is used, not the source files.


Release 1.1
===========

Release 1.1 changes the slot matching of the interferer locator (the
specification, section Interferer locator, Processing, step 5) and is built
as a functional change on the routed 1.0 layout. For the chip it changes
this, and nothing else:

* The outline, the pins and their order, the power grid, the SRAMs and the
  clock tree's buffers are those of release 1.0, as the 1.1 sign-off's
  frozen check compares them with the 1.0 DEF. 1,484 cells of the old
  matcher were removed and about 2,720 placed among the 1.0 cells, among
  them 115 new flops and 15 clock leaf buffers for them.
* The new flops are stitched into two of the sixteen scan chains, each
  after a flop of the matcher, which now hold 1,278 and 1,347 flops (995
  to 1,347 in all). Scan patterns and the chain table must be taken from
  the 1.1 netlist.
* The ports, the register map and the reset and clock behaviour are
  unchanged. The read-back of slot positions follows the 1.1 matching
  rule (interface description, section on the slot registers): no two
  active slots of a channel read back within 8 carriers of each other
  after a window end.
* ``make views`` builds the hand-off views from the 1.1 layout, and
  ``make views-1.0`` builds release 1.0's.

The pin, port timing, clock and chain tables below are release 1.0's.
``make eco-integration-figures`` measures the same figures on the 1.1
layout into ``build/eco/integration/``.

Release 1.2
===========

Release 1.2 adds the subtraction guard to the slots' loop update, a power
test to the locator's slot matching and the handling of frame closing
symbols with a nine-bit ``FRAME`` (the specification, sections Subtraction
guard, Interferer locator and Frame handling). It is built as a functional
change on the routed 1.1 layout. For the chip it changes this:

* Software must write ``FRAME`` as a nine-bit value (register 0x07, bits
  8:0, up to 276 symbols of an 8K frame). Bits 15:9 read 0. A value above
  255 written to release 1.1 keeps only its low eight bits, so the same
  software on release 1.1 misplaces the frame start.
* A slot whose subtraction raises the residual at its pilots in two
  updates in a row reads back cancelling 0 until it has fitted again, and
  after K such updates in a row it reads back tracking 0 while its fine
  stage places the tone again (interface description, slot registers).
* The outline, the pins and their order, the power grid, the SRAMs and the
  clock tree's buffers are those of release 1.1, as the 1.2 sign-off's
  frozen check compares them with the 1.1 DEF, but for the listed leaves
  and nine delay buffers ahead of clock gates of the locator's read-back
  registers. The change rebuilt most of the slots' update engines: the
  figures of cells removed, added and moved are in the run record Release
  1.2.
* The functional mode's constraints give five kinds of path inside the
  update engines two cycles (the specification, section Two-cycle paths
  of the update engine). A chip-level timing run that reads the block
  flat must read the block's constraints with them; the hand-off views
  are written with them.
* The clock leaves that release 1.1 added, and release 1.2's own, are fed
  from tree nets whose insertion delay matches the registers around them,
  which takes the registers' skew at the slow corner from 0.639 ns in 1.1
  back towards release 1.0's 0.266 ns.
* Scan patterns and the chain table must be taken from the 1.2 netlist.
* ``make views`` builds the hand-off views from the 1.2 layout; ``make
  views-1.1`` and ``make views-1.0`` build the earlier releases'.
  ``make eco2-integration-figures`` measures the tables below on the 1.2
  layout into ``build/eco2/integration/``.

Release 1.3
===========

Release 1.3 mends the fine stage beside a single continual pilot, a symbol
start beyond the last carrier, the channel's next symbol after a late cut
and the subtraction guard's stop (the specification, sections Fine stage,
Cell classification, Minimum gap and Subtraction guard). It is built as a
functional change on the routed 1.2 layout. For the chip it changes this:

* A channel's start within 256 ``core_clk`` cycles of the start that cut
  its NORMAL or BROKEN symbol is early: its symbol passes through and the
  channel's early flag is set. A demodulator that ends every symbol at its
  last carrier never meets this.
* A symbol start at or beyond the channel's last carrier is a PASS symbol
  of that one cell, and the cells after it are ERROR cells (weight 0).
* A slot reads back cancelling 0 from its first strike on, and a tone
  beside a single continual pilot whose far pilot lies in the noise reads
  back tracking 1 and cancelling 0 at a position that can lie a carrier
  from the tone (interface description, slot registers).
* The outline, the pins and their order, the power grid, the SRAMs and the
  clock tree's buffers are those of release 1.2, as the 1.3 sign-off's
  frozen check compares them with the 1.2 DEF, but for five new leaves of
  gated clocks that clock the two new flops of each slot (run record
  Release 1.3).
* The functional mode's constraints give seven kinds of path inside the
  update engines two cycles. A chip-level timing run that reads the block
  flat must read them; the hand-off views are written with them.
* Scan patterns and the chain table must be taken from the 1.3 netlist.
* ``make views`` builds the hand-off views from the 1.3 layout, ``make
  views-1.2`` and the others the earlier releases'. ``make
  eco3-integration-figures`` measures the tables below on the 1.3 layout
  into ``build/eco3/integration/``.

Release 1.4
===========

Release 1.4 mends the fine stage's side beside a continual pilot, its
placement with a partner near the clear margin, and the subtraction
guard's stop at a single strike (the specification, sections Fine stage
and Subtraction guard). It is built as a functional change on the routed
1.3 layout. For the chip it changes this:

* A slot whose placement lies farther from the nearest pilot than the
  reach of its partner reads back cancelling 0, and a tone beyond a
  continual pilot as seen from its slot can now be placed and subtracted.
* A single strike that is not large leaves a slot cancelling; a large
  strike or a second one in a row makes it read back cancelling 0 until
  K - 1 updates in a row have found none (interface description, slot
  registers).
* The outline, the pins and their order, the power grid, the SRAMs and the
  clock tree's buffers are those of release 1.3, as the 1.4 sign-off's
  frozen check compares them with the 1.3 DEF, but for 39 new leaves of
  gated clocks that clock the new flops (and six new flops on existing
  leaf nets). Register skew at the slow corner is 0.502 ns (0.392 ns in
  1.3).
* The functional mode's constraints give twelve kinds of path inside the
  update engines two cycles. A chip-level timing run that reads the block
  flat must read them; the hand-off views are written with them.
* Scan patterns and the chain table must be taken from the 1.4 netlist.
* ``make views`` builds the hand-off views from the 1.4 layout, ``make
  views-1.3`` and the others the earlier releases'. ``make
  eco4-integration-figures`` measures the tables below on the 1.4 layout
  into ``build/eco4/integration/``.


Outline and pins
================

The outline is a rectangle of 3,095.82 x 2,063.88 um (1.5:1). The core
lies 30.24 um inside every edge, and the margin holds the power ring. The
twelve SRAMs stand in three columns of four, with the two outer rows on the
north and south core edges, so the west and east pins lie in the centre
band between the inner SRAM rows (y = 532.92 to 1,530.96 um). The south
pins lie in the gaps between the SRAM columns.

Every signal pin is a 0.20 um wide, 0.72 um deep shape on the die edge, on
Metal3 on the west and east edges and on Metal2 on the south edge. The
positions are pin centres from the routed DEF, counted from the south-west
corner (y on the west and east edges, x on the south edge). Bits of a bus
are not placed in numeric order, so each bit's position must be taken from
the LEF.

.. include:: pin_table.inc

.. list-table:: Modes and budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Modes
     - Budget in ``func``
   * - ``in_*``
     - ``func``
     - input 3.5 ns, ``core_clk``
   * - ``out_*``
     - ``func``
     - output 3.1 ns, ``core_clk``
   * - ``ring_in_*``
     - ``func``
     - input 20 ns, ``ring_clk``
   * - ``ring_out_*``
     - ``func``
     - output 20 ns, ``ring_clk``
   * - ``core_clk``, ``ring_clk``
     - both
     - clocks, 7.8125 ns and 50 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - both
     - 7.8 ns to every flop of the domain
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``shift``
     - input 3.5 ns, output 3.1 ns, ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``shift``
     - input 3.5 ns, output 3.1 ns, ``ring_clk``
   * - ``scan_mode``, ``scan_en``
     - low in ``func``, high in ``shift``
     - held constant

Signals inside the block use Metal1 to Metal5, and its grid uses TopMetal1
and TopMetal2, so the block leaves no layer free for chip wiring across it.


Port timing
===========

The constraints assume an ``sg13g2_buf_2`` driving every input, the clock
pins included, and a load of 20 fF on every output. The budgets count from
the clock edge as it reaches the block's registers, taken at the register
whose insertion delay is nearest the mean of all registers of that clock
(SRAMs left out), so they shift with the tree of each layout. With the
edge at the clock pin at time 0 and that mean insertion delay *L* (section
Clocks), a ``func`` input may arrive up to *L* + 3.5 ns and must not change
before *L*, and an output does not change before *L* and is stable from
*L* + 7.8125 - 3.1 ns on. Every minimum input and output delay is 0 ns,
so the hold slack below is the margin that the block leaves beyond a chip
path of zero delay. The Liberty views give the block's own setup and hold
at each pin against its clock pin, insertion delay included, and carry no
budget.

In ``shift`` every input and output has 16 ns of the 40 ns period on its
own clock, ``scan_en`` and ``scan_mode`` included. Both reset pins are
bounded to 7.8 ns from the pin to every flop, without a hold check and
with clock latency ignored, in both modes. ``scan_en`` and ``scan_mode``
are held constant by case analysis in both modes, so no path from them is
timed.

The layout does not keep the port logic at the edges. The buffer behind an
input pin stands up to 1.4 mm from it and the buffer in front of an output
pin up to 2.1 mm (x and y distance added), so the wire at a pin is long. The load column gives the
largest capacitance that the chip's driver sees at an input (pin and wire)
and that the block's buffer drives at an output (wire and the 20 fF of the
constraints), at the slow corner.

.. include:: port_timing.inc

For a bus the load is the largest of its pins. The clock pins load their
driver with 24.7 fF (``core_clk``) and 27.7 fF (``ring_clk``). The worst
hold slack at a port is 0.109 ns at the fast corner, on
``ring_in_data[26]``, and 0.117 ns on the cell bus (``in_est_re[4]``).
The flow's extraction takes the technology's via resistance, as sign-off's
does, and the two agree on the block's hold within 4 ps (run record Hold at
the fast corner, flow against sign-off). The chip should keep its own clock
skew to the block's mean insertion delay below about 100 ps at the inputs.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 22 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Serves
   * - ``core_clk``
     - 7.8125 ns (128 MHz)
     - 40 ns (25 MHz)
     - cell path, units, status sender, SRAMs, scan chains 0 to 14
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - register ring, configuration sender, scan chain 15

The two clocks are asynchronous and need no phase relation. Every crossing
between them is inside the block and uses request and acknowledge handshakes
with two-flop synchronizers. Each clock has its own tree inside the block,
with clock gates behind it. Only the ``func`` frequencies are supported.
The port behaviour is specified at them, and the times that the interface
description gives in microseconds (the 2 us rules for register writes,
``config_synced`` and read-back) rest on ``ring_clk`` at 20 MHz and
``core_clk`` at 128 MHz. The core reset's status hold-off of 64
``core_clk`` cycles also rests on the ratio, because it covers the ring's
capture of the held status word only while three ``ring_clk`` periods fit
in it, which at 128 MHz needs ``ring_clk`` above about 6 MHz.

The insertion delay of a sink is the clock's arrival at its clock pin from
the edge at the block's clock pin, taken midway between the early and the
late arrival, which the symmetric 5% derates make the figure without
derates. It includes the ``sg13g2_buf_2`` that the constraints place at
the clock pin. Skew is the largest minus the smallest insertion delay. Each
corner was timed in a session of its own, slow and fast with the flow's
extraction scaled for that corner and typical with the nominal one. The
last column gives the mean that sign-off reported on its own extraction,
which the flow's figure matches within 3 ps.

.. include:: clock_table.inc

``core_clk`` reaches 18,821 flops and the 12 SRAMs, and the SRAMs take
their clock on average 4 ps (fast) to 55 ps (slow) before the registers'
mean. ``ring_clk`` reaches 995 flops and no SRAM.


Resets
======

Both resets are active low, asserted asynchronously and released inside the
block through a three-stage synchronizer of their own domain, so the chip
may release them at any time. While a domain is in reset, including the
three release cycles, its ports accept nothing.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum assertion
     - At the ports
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``out_*`` are 0 from the assertion, and cells in flight are lost.
       Cells are ignored up to and including the third ``core_clk`` edge
       after the release, and the cell at the fourth edge is the first
       accepted. The ring keeps serving frames throughout.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` and ``ring_out_data`` are 0 from the assertion.
       Frames are dropped, neither served nor forwarded, up to and
       including the third ``ring_clk`` edge after the release, and the
       frame at the fourth edge is the first accepted. The cell stream
       continues with the core's last configuration.

The minimum lengths count cycles of a running clock, because they must
clear the synchronizers and the handshakes between the clocks. The resets
may be asserted alone or together, in any order and at any phase of the two
clocks, and a reset of one domain resets no flop of the other. After the
later of the two releases the core applies the ring's configuration within
2 us, and the core sends no status word for 64 ``core_clk`` cycles after
its own reset. While ``ring_rst_n`` is asserted and for three cycles after
it, the block breaks the register ring, so frames meant for other nodes
are lost then.

A start-up sequence that meets these rules is:

#. Start both clocks with both resets asserted.
#. Keep both asserted for at least 4 cycles of each clock.
#. Release them, in either order.
#. Send cells from the fourth ``core_clk`` edge after the release of
   ``core_rst_n`` on, and write the configuration over the ring from the
   fourth ``ring_clk`` edge after the release of ``ring_rst_n`` on.

With ``scan_mode`` high both synchronizers are bypassed and each reset pin
clears its domain's flops directly, so both resets must be held released
while shifting.


Power
=====

The block has one supply pair. The SRAM array supply is tied to ``VDD``
inside the block. The supply pins are horizontal TopMetal2 lines, 10 um
wide, running from x = 0.24 to 3,095.28 um, and every one of them must be
fed.

.. list-table:: Supply pins on TopMetal2
   :header-rows: 1
   :widths: 12 44 44

   * - Net
     - Straps (lower edge, y in um)
     - Ring lines (lower edge, y in um)
   * - ``VDD``
     - 22, from 73.77 to 1,986.03 every 91.06
     - 0.24 and 2,053.64, each over the full width
   * - ``VSS``
     - 22, each 16 um below a ``VDD`` strap (57.77 to 1,970.03)
     - 16.24 and 2,037.64, from x = 16.24 to 3,079.28 um

.. list-table:: Rest of the grid
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Shape
   * - ring
     - ``VDD`` outside and ``VSS`` inside, lines of 10 um, 6 um apart, 4 um
       outside the core. The horizontal sides are the TopMetal2 lines
       above, and the vertical sides are on TopMetal1.
   * - TopMetal1 straps
     - vertical ``VDD`` and ``VSS`` pairs of 6 um lines, 4 um apart, at a
       pitch of 60 um, run out to the ring
   * - Metal1
     - rails along the cell rows
   * - over each SRAM
     - Metal5 stripes of 4 um at a pitch of 40 um, down to the SRAM's
       Metal4 supply pins

The block's own static IR drop was analysed by the release run's
sign-off (run record Release 1.0), at the workload's average power of
56.7 mW (47.3 mA at 1.2 V), with every TopMetal2 line of each net held at
the supply over its whole length. The worst drop of the two rails was
0.379 mV (0.032% of 1.2 V), which leaves 35.6 mV (2.97%) of the 3% per
rail for the chip's grid.

The specification's limit of 3% per rail covers both levels, so the chip's
grid, from its supply up to the block's TopMetal2 lines, may drop the
remaining 2.95% on each rail. That share includes the drop along the
block's own TopMetal2 lines, which the analysis above holds ideal. By an
estimate from the line's sheet resistance (0.0145 ohm per square, as in
sign-off) and the block's current shared evenly over its 24 lines, one
line is 4.5 ohm end to end and drops about 1.2 mV at its middle when fed at
both ends, or about 4.8 mV at its far end when fed at one end. Nothing can
cross the block, so each line is fed from its west and east ends.


TopMetal2 spacing at the edge
=============================

TopMetal2 lines must keep 5 um between them where one of them is wider
than 5 um and they run side by side for more than 50 um (the kit's rule
TM2.bR). Otherwise the kit's ordinary TopMetal2 spacing of 2 um applies
(TM2.b). Inside the block the closest parallel TopMetal2 lines are 6 um
apart (the run record Layout checks, section TopMetal2 spacing), and every
line of the block is 10 um wide.

The block's TopMetal2 reaches to 0.24 um from the west, south and north
edges and to 0.54 um from the east edge. Along the north and south edges
the outermost line is a 10 um ``VDD`` ring line over the full width, so the
chip must keep the following:

- A chip TopMetal2 line that runs beside the north or south edge for more
  than 50 um stays at least 4.76 um outside the outline.
- A chip TopMetal2 line of another net that faces the strap ends on the
  west or east edge stays 1.76 um (west) or 1.46 um (east) outside the
  outline.
- A chip line that feeds a strap continues it on the same net. Extensions
  of neighbouring ``VDD`` and ``VSS`` straps keep at least 5 um between
  them where they run side by side for more than 50 um. The block's own 10
  um width and 6 um gap meet this.
- No chip TopMetal2 crosses the block.

The block's own check measures only the block's shapes, so the rule must
be checked again by the kit's DRC on the assembled chip.


Metal fill
==========

The hand-off GDS carries fill. The flow's fill step (``make flow-fill``)
adds Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 fill shapes on the
kit's fill datatype, in the top cell, to the GDS alone: the DEF, the
netlist and the SPEF views have none. Fill keeps 5 um inside the die edge,
0.45 um from every drawn shape of its metal (3.2 um on TopMetal1 and
TopMetal2), 5.2 um from TopMetal2 lines wider than 5 um, and out of the
SRAM outlines on the layers that the SRAM draws. On the release layout the
kit's density rules, window rules included, report no marker, and the
kit's main rules report none from the fill. The chip must still meet the
density rules on the assembled chip, in the 5 um band along the block's
edge too. The timing figures and the SPEF views were extracted without
fill. The standard-cell rows hold filler cells only, without decoupling
capacitors.


Scan
====

The block is full scan with 16 chains, each from ``scan_in[i]`` to
``scan_out[i]`` without inversion. Chains 0 to 14 hold the ``core_clk``
flops and chain 15 the ``ring_clk`` flops, so no chain mixes clocks. The
chains are stitched in the layout, so only the routed netlist carries them.
The stages of each synchronizer stand next to each other in their chain,
first to last, and no chain ends on one.

.. include:: chain_table.inc

The chains hold 19,816 flops in all. Shifting runs both clocks at 25 MHz
with ``scan_en`` and ``scan_mode`` high, and the tester must clock
``ring_clk`` as well as ``core_clk`` to shift chain 15. ``scan_en`` high
opens every clock gate and switches the flops to their scan inputs.
``scan_mode`` high bypasses both reset synchronizers. Capture cycles, with
``scan_en`` low and ``scan_mode`` high, are not constrained. ``scan_en``
drives a buffer tree to every scan flop, and since no mode times it, the
time it needs to settle after a change is not known from the layout.

In ``func`` both ``scan_en`` and ``scan_mode`` must be held low and
``scan_in`` must be driven or tied. ``scan_out[i]`` then follows the last
flop of chain i and toggles with the function, so it should be left
unloaded or ignored.


SRAM test pins
==============

Each SRAM is an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``aci_sram_512x64``, which parks its BIST port and fixes its mode pins.

.. list-table:: Tied SRAM pins
   :header-rows: 1
   :widths: 40 12 48

   * - Pins
     - Value
     - Reason
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - BIST port off, functional port selected
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
     - unused inputs of the BIST port
   * - ``A_BM[63:0]``
     - 1
     - every bit of a word is written
   * - ``A_DLY``
     - 1
     - read delay as the SRAM's datasheet asks

``A_REN`` is driven as ``A_MEN`` and not ``A_WEN``. In the layout every
tied pin has a tie cell of its own beside the SRAM, 65 ``sg13g2_tiehi`` and
142 ``sg13g2_tielo`` per SRAM (2,484 in all). No pin of the block reaches
the BIST port, so the chip cannot run the SRAMs' built-in test, and the
scan chains do not cover the arrays.


Cell bus obligations of the FFT
===============================

The block has no ready signal and never stalls, so the FFT must keep the
rules below. A cell that breaks them is still output after 12 cycles, and
the interface description, section Protocol errors, gives what it carries.

- At most one cell per ``core_clk`` cycle, qualified by ``in_valid``. The
  block takes one cell per clock for a whole symbol. The four channels
  together average under a quarter of a cell per clock.
- Each symbol of a channel is one burst in strictly increasing, contiguous
  carrier order. It starts at carrier 0 with ``in_symbol_start`` and ends
  at the channel's last carrier, 4096 + ``LAST_CARRIER`` (6816 for a
  normal and 6912 for an extended 8K symbol). ``in_valid`` may drop inside
  a burst.
- A symbol of another channel may start in the cycle after a last carrier.
- Two symbols of one channel keep at least 1,536 ``core_clk`` cycles
  between the input edge of the last cell of one and the input edge of the
  start cell of the next. A symbol that comes sooner is passed through
  without correction.
- At a pilot, ``in_est_re`` and ``in_est_im`` carry the expected received
  pilot, that is the channel estimate times the known pilot value.

``LAST_CARRIER`` of each channel, ``FRAME`` and ``P2_PILOTS`` must be set
over the ring to match the FFT's carrier mode and the T2 frame structure
(the interface description, section Register map).


Register ring
=============

The block is one node of the register ring and answers node 3, the value
of ``RING_NODE`` in the routed netlist. Another node number needs a new
layout. The number must differ from that of every other node on the same
ring. A frame addressed to node 3 with the response bit clear is answered
in place, and every other frame is forwarded unchanged. Either way a
frame sampled at ``ring_clk`` edge k is driven on ``ring_out_valid`` and
``ring_out_data`` from edge k and taken by the next node at edge k + 1,
and the frame order is kept. Idle cycles drive ``ring_out_valid`` and
``ring_out_data`` to 0. The frame format and the registers are in the
interface description.


Open items
==========

The README lists, in its table of targets and measured results, which
targets are met and which are still open. For integration the following
stay open:

- The share of the 3% IR-drop limit left to the chip assumes every
  TopMetal2 line fed at both ends, and the block's drop was analysed at the
  workload's average power only.
- ``scan_en`` and the capture cycles are not timed.
- The kit's extra DRC rules are not part of the block's sign-off. Run
  apart on the filled GDS of each release, whole die, they gave no marker
  (run record Extra and density DRC rules); the chip's own run of them
  covers the block again with its surroundings.
