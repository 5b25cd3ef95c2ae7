Synthesis count and the slot count
==================================

The first IHP synthesis of the whole design (slow corner, 1.08 V 125 C,
registers kept under their RTL names) was run with six interferer slots, the
planned value. It gave 93,903 cells flat, of which 90,173 without buffers and
ties, with 1.54 mm2 of standard cells and 1.80 mm2 for the twelve SRAMs. One
slot is about 11,100 cells, so five slots would give about 82,800 cells and
seven about 105,000. Seven comes nearest the planned 105,000 cells and
``NUM_SLOTS`` was set to 7.

.. list-table:: Cells by unit, hierarchy kept for the count
   :header-rows: 1

   * - Unit
     - Six slots
     - Seven slots
   * - ``g_slot[*]``, each
     - 11,059 to 11,135
     - 11,047 to 11,183
   * - ``u_locator``
     - 11,762
     - 11,820
   * - ``u_pilot_error``
     - 5,858
     - 5,894
   * - ``u_sum_subtract``
     - 2,279
     - 2,483
   * - ``u_weight``
     - 2,060
     - 2,089
   * - ``u_ring_sync``
     - 1,852
     - 2,094
   * - ``u_input``
     - 1,618
     - 1,650
   * - ``u_ring``
     - 1,303
     - 1,387
   * - top level
     - 1,076
     - 758
   * - total with hierarchy
     - 94,430
     - 105,923

.. list-table:: Flat netlists
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers and ties
     - Cell area (um2)
     - SRAM area (um2)
   * - six slots, first synthesis
     - 93,903
     - 90,173
     - 1,536,000
     - 1,801,229
   * - seven slots, residual wire stage added
     - 105,391
     - 101,230
     - 1,727,291
     - 1,801,229

The count with hierarchy kept is larger than the flat one because
optimization does not cross unit boundaries there. The seven-slot figures
are from the synthesis after the residual wire stage was added to the slot
correlator. The sky130 reference synthesis of the same RTL gave 94,461
cells and 24 SRAM macros.

At that point the worst path before placement ran through the slot
correlator's pilot product (h times the residual, 12 by 13 bits) at
-1.27 ns. The product was split over two stages afterwards, like the other
multipliers of the slot.
