=============================
Pyrite-ACI integration notes
=============================

``pyrite_aci`` is delivered as one hard block on IHP SG13G2, a single flat
level with twelve 512x64 SRAMs inside. It sits between the shared FFT and
the demapper of the four-channel demodulator, runs its cell path on
``core_clk`` at 128 MHz and its register ring on ``ring_clk`` at 20 MHz, and
has one supply pair. The cell bus enters on the west edge and leaves on the
east edge, and the ring, clock, reset and scan pins are on the south edge.
The function and the port behaviour are given in the specification and the
interface description. These notes give what the chip needs in order to
place, connect, time and test the block.

The same RTL also synthesizes for sky130, where it serves only as a
reference netlist. No sky130 view is handed off.


Hand-off views
==============

The Makefile has one target per view, and each takes its view from the
routed database of the layout flow.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - View
     - Target
     - Content
   * - GDS
     - ``make gds``
     - the block's layout merged with the layouts of the kit's standard
       cells and of the SRAM
   * - LEF
     - ``make lef``
     - abstract with the outline, signal pins, supply straps on TopMetal2
       and routing obstructions
   * - Liberty
     - ``make liberty``
     - timing model per corner: slow (1.08 V, 125 C) and fast (1.32 V,
       with the kit's standard cells at -40 C and its SRAM at -55 C)
   * - netlist
     - ``make netlist``
     - routed Verilog netlist, with the clock tree, the scan chains and the
       repair buffers
   * - SPEF
     - ``make spef``
     - parasitics of the routed block
   * - SDC
     - ``make sdc``
     - constraints per mode, ``func`` and ``shift``

``make views`` stands for all six. Each target depends on a rule of the
same name with the prefix ``flow-`` in the flow's make include
(``flow/flow.mk``), which keeps the stage databases under
``build/flow/results/ihp-sg13g2/pyrite_aci/base``. That include defines the
stages up to the clock tree only, and no layout has been routed yet, so the
view targets stop with an error today. The status of the layout is in the
README, in its table of targets and measured results.

Until a routed database exists, the synthesized netlist (``make synth``)
and the two constraint files of the source tree (``constraints/``, one per
mode) are the only views available. These constraint files refer the port
budgets to the mean clock arrival through a procedure of the installed
sign-off command, so they do not stand alone in a chip-level timing run.


Outline and pins
================

The outline is a rectangle of 1.5:1 (width to height). The floorplan sizes
the core for 66% utilization after the scan swap, counted as standard cells
and SRAMs over the core, and adds a margin of 30.24 um on every side for
the power ring. The core is rounded to whole rows and sites, so the outline
follows from each netlist. The last placed layout, of the six-slot netlist,
measured 2,965.41 x 1,976.94 um. The seven-slot netlist that is now the
default is larger, and its outline will be in the run records once it has
been placed.

The twelve SRAMs stand in three columns of four, with the two outer rows on
the north and south core edges. The west and east columns stand 40 um in
from the core edge. The gaps between the columns, seen from the south edge,
take the pins that are not on the cell bus.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Position
   * - ``in_*``
     - west edge, within the centre band between the inner SRAM rows
   * - ``out_*``
     - east edge, within the centre band between the inner SRAM rows
   * - ``core_clk``, ``core_rst_n``, ``ring_*``
     - south edge, in the gap between the west and middle SRAM columns
   * - ``scan_*``
     - south edge, in the gap between the middle and east SRAM columns

The pin positions and layers of a build are in its LEF. Signals inside the
block use Metal1 to Metal5, and its grid uses TopMetal1 and TopMetal2, so
the block leaves no layer free for chip signals across it.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply
is tied to ``VDD`` inside the block. The supply pins are the horizontal
TopMetal2 straps of the block's grid.

.. list-table:: Grid
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Shape
   * - ring
     - ``VDD`` and ``VSS`` lines of 10 um, 6 um apart, on TopMetal1 and on
       TopMetal2, 4 um outside the core. The ring fills the margin up to
       0.24 um from the block edge.
   * - TopMetal2 straps (pins)
     - ``VDD`` and ``VSS`` pairs of 10 um lines, 6 um apart, at a pitch
       near 90 um that divides the core height into equal steps, run out to
       the ring
   * - TopMetal1 straps
     - ``VDD`` and ``VSS`` pairs of 6 um lines, 4 um apart, at a pitch of
       60 um, run out to the ring
   * - Metal1
     - rails along the cell rows
   * - over each SRAM
     - Metal5 stripes of 4 um at a pitch of 40 um, down to the SRAM's
       Metal4 supply pins

Static IR drop is checked within the block against 3% of the supply on each
rail, measured from the TopMetal2 pins. In the chip the drop of the chip
grid up to these pins adds to the drop inside the block, so the
specification's limit of 3% must be shared between the two levels. The
share of the block must be agreed with the chip before sign-off. Until then
the block is checked against the whole 3%.

TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour that
runs beside them for more than 50 um (the kit's rule TM2.bR). The block
keeps 6 um between its own TopMetal2 lines, and chip straps that run beside
the block's ring or straps must keep the same rule.


Clocks and resets
=================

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
     - cell path, units, status sender, scan chains 0 to 14
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - register ring, configuration sender, scan chain 15

The two clocks are asynchronous and need no phase relation. Every crossing
between them is inside the block and uses request and acknowledge handshakes
with two-flop synchronizers. Each clock has its own tree inside the block,
with clock gates behind it. The times that the interface description gives
in microseconds (the 2 us rule for register writes and read-back) assume
both clocks at their ``func`` frequencies.

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each is released inside the block through a three-stage
synchronizer of its own domain, so the chip may release them at any time.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum assertion
     - At the ports
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - ``out_*`` are 0 from the assertion. The first cell accepted is the
       one at the fourth ``core_clk`` edge after the release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_*`` are 0 from the assertion, and frames are dropped, not
       forwarded, until the fourth ``ring_clk`` edge after the release.

The resets may be asserted alone or together, in any order. A reset of one
domain does not reset any flop of the other. Note that the block breaks the
register ring while ``ring_rst_n`` is asserted and for three cycles after
it, so frames meant for other nodes are lost then.

``scan_mode`` high bypasses both reset synchronizers, so that the reset pins
reach every flop directly while shifting. ``scan_en`` high opens every
clock gate and switches the flops to their scan inputs. Both must be held
low in functional operation.


Port timing
===========

The constraints assume a ``sg13g2_buf_2`` driving every input and a load of
20 fF on every output. The budgets below are counted from the clock edge as
it arrives at the block's registers, taken as the mean insertion delay of
the block's own tree. The chip must therefore time its side against the
insertion delay given in the block's Liberty view. Every minimum input and
output delay is 0 ns.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 44 16 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``
     - ``core_clk``
     - 3.5 ns
     -
   * - ``out_*``
     - ``core_clk``
     -
     - 3.1 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 20 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 20 ns
   * - ``scan_in[14:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 3.5 ns
     -
   * - ``scan_out[14:0]``
     - ``core_clk``
     -
     - 3.1 ns
   * - ``scan_in[15]``
     - ``ring_clk``
     - 3.5 ns
     -
   * - ``scan_out[15]``
     - ``ring_clk``
     -
     - 3.1 ns

In ``shift`` every input and output has 16 ns of the 40 ns period on its
own clock. Both reset pins are constrained to 7.8 ns from the pin to every
flop, without a hold check, in both modes.

The cell inputs are captured by registers at the west edge and the outputs
are launched by registers at the east edge, so the paths on the block's
side of these budgets are short and do not depend on the slot count.


Cell bus obligations of the FFT
===============================

The block has no ready signal and never stalls, so the FFT must keep the
rules below. A cell that breaks them is still passed through after 12
cycles, and the interface description, section Protocol errors, gives what
it carries.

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

The block is one node of the register ring. Its node number is the
parameter ``RING_NODE`` (4 bits, 4'h3 by default), set where the block is
instantiated in the chip netlist, and it must differ from the number of
every other node on the same ring. A frame addressed to ``RING_NODE`` with
the response bit clear is answered in place. Every other frame is
forwarded unchanged. Either way the frame leaves one ``ring_clk`` cycle
after it entered, and the frame order is kept. Idle cycles drive
``ring_out_valid`` and ``ring_out_data`` to 0. The frame format and the
registers are in the interface description.


Scan
====

The block is full scan with 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``core_clk`` flops and chain 15
the ``ring_clk`` flops, so no chain mixes clocks. Each chain holds at most
2,000 flops, and the measured lengths are in the run records. The chains
are stitched in the layout, so ``scan_out`` is tied to 0 in the RTL and in
the synthesized netlist, and only the routed netlist carries the chains.

Shifting runs both clocks at 25 MHz with ``scan_en`` and ``scan_mode``
high. The tester must clock ``ring_clk`` as well as ``core_clk`` to shift
chain 15. Only the ``func`` and ``shift`` modes are constrained, so capture
cycles, with ``scan_en`` low and ``scan_mode`` high, are not timed.


Open items
==========

The block is not signed off. The README lists, in its table of targets and
measured results, which targets are met and which are still open, and the
run records give the layout's progress and the cause of each miss.
