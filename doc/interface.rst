====================
Pyrite-ACI interface
====================

``pyrite_aci`` takes the cell stream of the shared FFT on ``core_clk`` and
returns it to the demapper 12 cycles later with the interference removed
and an LLR weight added. It is configured and read back over a register
ring on ``ring_clk``. Every port is a scalar or a packed vector, and every
input is sampled and every output launched at the rising edge of its clock.
The function behind the ports is given in the specification.


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_SLOTS``
     - 5
     - interferer slots, 3 to 8
   * - ``RING_NODE``
     - 4'h3
     - node number that the block answers on the ring


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 14 38

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge of the die
   * - ``core_clk``
     - in
     - 1
     -
     - south, in the gap west of the middle SRAM column
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south, in the gap west of the middle SRAM column
   * - ``in_valid``, ``in_pilot``, ``in_symbol_start``
     - in
     - 1 each
     - ``core_clk``
     - west
   * - ``in_cell_re``, ``in_cell_im``, ``in_est_re``, ``in_est_im``
     - in
     - 12 each, signed
     - ``core_clk``
     - west
   * - ``in_carrier``
     - in
     - 13
     - ``core_clk``
     - west
   * - ``in_channel``
     - in
     - 2
     - ``core_clk``
     - west
   * - ``out_valid``, ``out_pilot``, ``out_symbol_start``
     - out
     - 1 each
     - ``core_clk``
     - east
   * - ``out_cell_re``, ``out_cell_im``, ``out_est_re``, ``out_est_im``
     - out
     - 12 each, signed
     - ``core_clk``
     - east
   * - ``out_carrier``
     - out
     - 13
     - ``core_clk``
     - east
   * - ``out_channel``
     - out
     - 2
     - ``core_clk``
     - east
   * - ``out_weight``
     - out
     - 8
     - ``core_clk``
     - east
   * - ``ring_clk``
     - in
     - 1
     -
     - south, in the gap west of the middle SRAM column
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south, in the gap west of the middle SRAM column
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south, in the gap west of the middle SRAM column
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - south, in the gap west of the middle SRAM column
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south, in the gap west of the middle SRAM column
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - south, in the gap west of the middle SRAM column
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func``
     - south, in the gap east of the middle SRAM column
   * - ``scan_in``
     - in
     - 16
     - chains 0 to 14 ``core_clk``, chain 15 ``ring_clk``
     - south, in the gap east of the middle SRAM column
   * - ``scan_out``
     - out
     - 16
     - chains 0 to 14 ``core_clk``, chain 15 ``ring_clk``
     - south, in the gap east of the middle SRAM column

The cell inputs arrive 3.5 ns after ``core_clk`` and the cell outputs must
be stable 3.1 ns before the next edge. Ring pins have 20 ns of the ring
period on either side. In ``func`` mode ``scan_en`` and ``scan_mode`` are
low. ``scan_out`` is 0 until the chains are stitched in the layout.


Cell input
==========

A cell is transferred at each ``core_clk`` edge with ``in_valid`` high.
There is no ready signal, so the block takes every valid cell. A cycle with
``in_valid`` low carries nothing, whatever the other inputs hold.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``in_cell_re``, ``in_cell_im``
     - received cell, two's complement
   * - ``in_est_re``, ``in_est_im``
     - channel estimate. At a pilot it must be the expected received
       pilot (channel estimate times the known pilot value).
   * - ``in_carrier``
     - carrier index, 0 to 8191
   * - ``in_channel``
     - channel, 0 to 3
   * - ``in_pilot``
     - the cell is a pilot
   * - ``in_symbol_start``
     - first cell of a symbol

Each symbol of a channel is sent as one burst, starting at carrier 0 with
``in_symbol_start`` and running up to the channel's last carrier
(``4096 + LAST_CARRIER``) in contiguous, increasing order. ``in_valid`` may
drop inside a burst. A symbol of another channel may start in the cycle
after a last carrier. Two symbols of one channel must be at least 1,536
``core_clk`` cycles apart, from the edge of the first symbol's last cell to
the edge of the next one's start cell. A symbol that is cut before its last
carrier by the start of another channel's symbol, and was not passed
through, also needs 256 cycles from the edge of that start to the edge of
its channel's next start cell, because its slot update begins at the cut.
A start that cuts an open symbol of its own channel is always early,
whatever time has passed since the cut symbol's last cell.

Protocol errors
---------------

The block never stalls or drops a valid cell. A cell that breaks the rules
is still output after 12 cycles, and the rule it broke decides what it
carries and what state it changes. The exact classification is in the
specification, section Symbols and protocol.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Outcome
   * - symbol start less than 1,536 cycles after the channel's previous
       symbol, or less than 256 cycles after the start that cut the
       channel's previous symbol, unless that symbol was passed through
     - The symbol passes through unchanged, with the noise-only weight.
       Its noise estimate is the one taken at the channel's last symbol
       start that was not early. The ``STATUS`` early flag of the channel
       is set. No state changes and the gap restarts at the end of this
       symbol.
   * - symbol start at a carrier other than 0
     - Passes through as above. The protocol error flag of the channel is
       set. A start at or beyond the last carrier is a symbol of that one
       cell, so the cells after it are error cells, and the channel's next
       start does not cut it and counts its gap from the start cell.
   * - carrier out of order, repeated, or beyond the last carrier
     - The cell is output unchanged with weight 0 and sets the protocol
       error flag of its channel. A current NORMAL symbol is broken. Its
       later cells are still corrected, its slots rotate without a gradient
       at its end and the channel's window restarts. A passed-through
       symbol stays as it is.
   * - cell of another channel without a symbol start
     - As above. The flag is set for the cell's own channel.
   * - valid cell with no symbol in progress
     - As above, without a symbol to break.
   * - symbol start before the current symbol reached its last carrier
     - The current symbol is cut, and a cut NORMAL symbol is treated as
       broken. The new symbol starts under the rules above. Unless the cut
       symbol was passed through, its channel's next start is early when it
       comes within 256 cycles of this one.

Cell output
===========

Every valid input cell sampled at edge n appears at edge n + 12 with
``out_valid`` high, in input order. ``out_pilot``, ``out_symbol_start``,
``out_est_re``, ``out_est_im``, ``out_carrier`` and ``out_channel`` repeat
the input. ``out_cell_re``, ``out_cell_im`` carry the corrected cell (the
input cell for passed-through and error cells) and ``out_weight`` the LLR
weight, 0 for error cells and 255 for the least interference. A cycle with
``out_valid`` low drives every ``out_*`` port to 0. At one cell per clock
the output runs at one cell per clock, so the throughput is 1.0.


Ring frames
===========

The ring carries one 32-bit frame per ``ring_clk`` cycle with
``ring_in_valid`` high.

.. list-table:: Frame format
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - node
     - addressed node
   * - [27]
     - write
     - 1 write, 0 read
   * - [26]
     - response
     - 0 request, 1 response
   * - [25:24]
     -
     - 0
   * - [23:16]
     - address
     - register address
   * - [15:0]
     - data
     - write data, or the returned value

A frame with node equal to ``RING_NODE`` and response 0 is served. A write
updates the register if it is writable, and in both cases the block sends
the frame on with bit 26 set and bits [15:0] replaced by the register's
value after the write. Bits [31:27] and [25:16] of a response are those of
the request. Every other frame, including a response that carries this
node's number, is forwarded unchanged. ``ring_out_valid`` and
``ring_out_data`` are registered once, so a frame sampled at ``ring_clk``
edge k is driven on them from edge k and taken by the next node at edge
k + 1, whether it is served or forwarded, and the frame order is kept.
Idle cycles drive ``ring_out_valid`` and ``ring_out_data`` to 0.


Register map
============

Fields narrower than 16 bits read 0 in their unused bits, and writes to
those bits are ignored. Unlisted addresses read 0 and ignore writes, but
are still answered. A write to a read-only register changes nothing and is
answered with the register's value.

.. list-table:: Writable registers
   :header-rows: 1
   :widths: 11 16 14 37 12 10

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Access
   * - 0x00
     - ``CONTROL``
     - [0]
     - cancel, slots subtract their leakage
     - 0x0001
     - RW
   * - 0x01
     - ``WINDOW``
     - [3:0], [7:4], [11:8], [15:12]
     - W-1 for channels 0, 1, 2, 3 (a field of 0 is used as 1, so W is 2
       to 16, and reads back as written)
     - 0x7777
     - RW
   * - 0x02
     - ``THRESHOLD``
     - [7:0]
     - peak threshold above the floor, Q4.4 log2
     - 0x0040
     - RW
   * - 0x03
     - ``LOOP_GAIN``
     - [3:0], [7:4]
     - KP, KF
     - 0x0042
     - RW
   * - 0x04
     - ``SLOT_ENABLE``
     - [NUM_SLOTS-1:0]
     - one enable per slot
     - all ones (0x001F at five slots)
     - RW
   * - 0x05
     - ``GUARD``
     - [15:0]
     - guard-interval fraction, Q0.16
     - 0x4000
     - RW
   * - 0x06
     - ``WEIGHT_REF``
     - [7:0]
     - weight reference, Q5.3 log2
     - 0x0040
     - RW
   * - 0x07
     - ``FRAME``
     - [8:0]
     - symbols per T2 frame after P1 (P2, data and frame closing
       symbols), 0 for off
     - 0x0000
     - RW
   * - 0x08
     - ``P2_PILOTS``
     - [12:0]
     - pilots per symbol at or above which a symbol counts as dense (P2,
       or a frame closing symbol as dense as P2)
     - 1000 (0x03E8)
     - RW
   * - 0x10 to 0x13
     - ``LAST_CARRIER`` channels 0 to 3
     - [11:0]
     - last carrier minus 4096
     - 2720 (0x0AA0), last carrier 6816
     - RW

.. list-table:: Read-only registers
   :header-rows: 1
   :widths: 14 14 16 44 12

   * - Address
     - Name
     - Bits
     - Field
     - Reset
   * - 0x20
     - ``STATUS``
     - [0]
     - ``config_synced``
     - 0
   * -
     -
     - [1]
     - ``status_fresh``
     - 0
   * -
     -
     - [5:2]
     - table valid, channels 0 to 3
     - 0
   * -
     -
     - [9:6]
     - protocol error seen, channels 0 to 3, sticky until core reset
     - 0
   * -
     -
     - [13:10]
     - early symbol seen, channels 0 to 3, sticky until core reset
     - 0
   * - 0x21 to 0x24
     - ``NOISE`` channels 0 to 3
     - [7:0]
     - noise estimate, Q5.3 log2
     - 0
   * - 0x40 + 8 ch + s
     - ``SLOT_POS``
     - [15], [14:13], [12:0]
     - active, class (0 other, 1 vision, 2 colour, 3 sound), integer
       position m
     - 0
   * - 0x60 + 8 ch + s
     - ``SLOT_FRAC``
     - [5:0], [6], [7], [15:8]
     - fractional position delta (1/64 carrier), tracking (the fine stage
       has placed the tone), cancelling (the slot subtracts its leakage
       while enabled), power (Q5.3 log2)
     - 0

``FRAME`` is 9 bits from release 1.2 and 8 bits in release 1.1, whose
bit 8 reads 0 and ignores writes. An 8K T2 frame at 8 MHz holds at most
276 symbols after P1, so every T2 frame length fits. The block follows
the frame through the dense symbols of each channel's cell stream and
applies the P1 phase step before the first P2 symbol of each frame. Its
rule, for frames with and without a frame closing symbol, is in the
specification, section Frame handling. Every change of ``FRAME`` that a
symbol start captures restarts the frame counter of all four channels.
This includes turning it on and the 0 that the ring sends after a ring
reset. The rotations are then placed correctly from the end of each
channel's first complete run of dense symbols after the change.

``SLOT_POS`` and ``SLOT_FRAC`` for ``s`` of ``NUM_SLOTS`` or more read 0.
A tracked slot keeps its position at a window end when a located carrier
is matched to it, and only its class and power change. In release 1.0 a
slot is matched to the first located carrier in list order within 8
carriers. In release 1.1 slots are matched to the nearest located carriers
within 16 carriers first, and a slot within 8 carriers of a slot that
takes precedence is released, so no two active slots of a channel read
back within 8 carriers of each other after a window end (the
specification, section Interferer locator, Processing). In release 1.2 a
slot is matched only to a carrier whose power lies within the
specification's margin of the power it reads back, and a carrier stronger
than every slot near it by more than that is matched in place to the
nearest slot within 8 carriers that found no carrier, which keeps its
position and loop, or else takes the nearest slot, which then reads back as
newly assigned, and any other slot within 8 carriers of it is released.
The
position that a slot reads back is the locator's at assignment, then the
fine stage's placement of each pass, and once tracking is 1 the loop's,
which stays within 3/8 carrier of the last placement (the specification,
section Interferer slots). A slot whose partner pilot lies less than
four octaves above the noise floor, or whose placement lies farther from
the nearest pilot than the reach that the partner's clearance and
samples allow, reads back cancelling 0, unless its fine stage placed the
tone within 3/16 carrier of the nearest pilot (the specification, section
Fine stage). Beside a continual pilot whose
partner across the tone lies in the noise it reads back tracking 1 at a
position that is not the tone's and can lie more than a carrier from it.
From a large strike of the subtraction guard, one that
added more than the slot's own leakage power, or from a strike after an
update that struck or found its subtraction removing less than about an
eighth of that power, the slot reads back cancelling 0 until K - 1
updates in a row have found that the subtraction would remove more than
about a quarter of it (the specification, section Subtraction guard). A
smaller strike after any other update leaves it cancelling. After K
strikes in a row it reads back tracking 0 until its fine stage has placed
the tone again with a placement that would let it subtract, and its
position then follows the fine stage as after an assignment. While its
tone lies in the noise, on a carrier or more than 2 carriers from the
nearest pilot, it keeps reading back tracking 0.
The read-only registers are the ring's copy of the core's status image.
They read 0 after a ring reset until the first image arrives, and they
keep their last values through a core reset until a new image arrives. A
change in the core is seen in them within 2 us of the ``core_clk`` edge at
which the core makes it (a flag at the cell that raises it, a slot at the
end of its update or at the locator's write to it, a window end's table
valid bit and noise at the end of its processing). During a channel's
processing, ``SLOT_POS`` and ``SLOT_FRAC`` can show each slot before,
between or after the processing's writes to it. All are final within 2 us
after the processing ends.

Status bits
-----------

``STATUS[1]`` (``status_fresh``) is 1 when a status image has arrived
since the last ring reset. Only the ring reset clears it.

``STATUS[0]`` (``config_synced``) is 1 when ``status_fresh`` is 1, the
latest status image reports that the core has captured a configuration
image since its own reset, and the core has acknowledged a configuration
image equal to the current registers. A write that changes a register
clears it until an image loaded after the write has been acknowledged,
and it reads 1 again within 2 us of the ``ring_clk`` edge that samples
the write while no other write or reset intervenes. A ring reset clears
it with ``status_fresh``.

A core reset does not clear either bit directly, because no flop of one
domain is reset by the other domain's reset. The first status image that
the core sends after its reset reports no configuration, so ``STATUS[0]``
reads 0 from its arrival until an image reports the new configuration. A
very short core reset can let both images be exchanged again before such
an image is sent, and ``STATUS[0]`` then never drops. Either outcome is
allowed.

Both bits read 1 within 2 us after the later of the two resets ends, while
no write intervenes.


Register writes and the core
============================

The ring holds every register. The core works from a copy that it receives
as a whole image, so a symbol always sees one consistent image. A write is
applied by the core at every symbol start that begins at least 2 us after
the ``ring_clk`` edge that samples the write frame. A symbol that starts
earlier sees either the old or the new value, and the order is free. Of
two writes, a symbol never sees the later one without the earlier one.

Each channel captures the image at its own symbol starts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Taken by the core
   * - ``CONTROL``, ``LOOP_GAIN``, ``SLOT_ENABLE``, ``GUARD``,
       ``WEIGHT_REF``, ``FRAME``, ``P2_PILOTS``, ``THRESHOLD``
     - at every symbol start of the channel. The locator uses the
       threshold, enables and guard of the symbol that carried the scan.
   * - ``WINDOW``, ``LAST_CARRIER``
     - at the channel's next window start. The window in progress keeps
       its length and last carrier.

After a core reset the core uses the reset values until the ring's image
arrives, which happens within 2 us of the end of the reset. A symbol that
starts within those 2 us uses either the reset values or the image, and the
order is free. After a ring reset the registers hold their reset values, and
the core takes them by the same 2 us rule.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum
     - Ports
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every ``out_*`` port is 0 from the assertion. Cells are ignored
       until the synchronizer releases. The cell at the fourth ``core_clk``
       edge after ``core_rst_n`` rises is the first accepted, and it
       appears 12 edges later. Cells in flight at the assertion are lost.
       The ring keeps serving frames throughout.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` and ``ring_out_data`` are 0 from the assertion.
       Frames are dropped, neither served nor forwarded, until the
       synchronizer releases. The frame at the fourth ``ring_clk`` edge
       after ``ring_rst_n`` rises is the first accepted. The cell stream
       continues throughout with the core's last configuration.

Both resets may be asserted together, in any order and at any phase of the
two clocks.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - pilot RAM word job against the window-end read-out
     - They are the same access. The read of the first symbol's word job
       is the read-out, and its write holds the new symbol's sums alone.
       One read and one write per 16 carriers fit the single port at one
       cell per clock. A symbol of another channel uses another RAM.
   * - CSI writes by the locator against reads by the weight unit
     - They cannot meet. The locator writes a channel's table only within
       1,500 cycles after that channel's scan symbol, and the channel's
       next NORMAL symbol starts at least 1,536 cycles after it. PASS
       symbols read no CSI word. Should both request one RAM in a cycle,
       the locator's write takes the port and the weight read is dropped.
   * - ring write against its use in the core
     - The 2 us rule above. A read after a write returns the written value,
       because the register is updated before the response is sent.
   * - ring write and read of one register in consecutive frames
     - Served in frame order.
   * - ``core_rst_n`` against a transfer between clocks
     - The transfer is either completed with the word as loaded or
       dropped. Held words have no reset and load only while the handshake
       is idle, and the core loads no status word for 64 ``core_clk``
       cycles after its reset, so no side ever takes a changed or cleared
       word. The ring resends its image and the core applies it within
       2 us.
   * - ``ring_rst_n`` against a transfer between clocks
     - As above. The core keeps its last image until the ring's reset image
       arrives, and the ring's read-back copy is 0 until the core's next
       status image.
   * - a reset against a ring frame in flight
     - A ring reset loses a frame sampled before its assertion and not yet
       sent. A core reset does not affect the ring.
   * - slot enables changed mid-traffic
     - Taken at each channel's next symbol start after 2 us. A disabled
       slot adds no leakage from then on and rotates only, and the locator
       releases it at the channel's next window end. A newly enabled slot
       stays inactive until the locator assigns it a carrier at a window
       end.
   * - window length or last carrier changed mid-traffic
     - Taken at the channel's next window start. A window start whose last
       carrier differs from the previous window's discards that window's
       read-out.
   * - protocol errors on the cell bus
     - As in section Protocol errors. No stall, no lost cell, no change of
       latency.
   * - locator slot assignment against the slot's own update
     - The slot's fine stage and update of the scan symbol end within 250
       cycles of the symbol end, and the locator's writes start at least
       256 cycles after it, so assignment and release always follow the
       update. Should a
       write reach a channel whose update has not finished, the update is
       dropped and the locator's value stands. Updates of another channel's
       context may fall in the same cycle and both take effect.
   * - window ends of several channels back to back
     - Each channel's scan fills one of two lists while the other is
       processed. Each channel's processing ends within 1,500 cycles of its
       scan.
