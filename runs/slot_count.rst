Slot count after the redesign
=============================

The fine stage, the position loop and the wider context made each slot
larger. Synthesis for IHP at the slow corner, flat, with the script in
tools/, counted these cells by unit (buffers and ties included, so the unit
counts add up to a little more than the flat total).

.. list-table::
   :header-rows: 1

   * - Slots
     - Cells (flat)
     - Cells per slot
     - Rest of the block
     - Cell area (um2)
   * - 4
     - 94,943
     - 16,928 to 17,124
     - 27,500
     - 1,564,788
   * - 5
     - 112,759
     - 16,948 to 17,120
     - 28,040
     - 1,842,567
   * - 7
     - 148,778
     - 16,953 to 17,101
     - about 29,800
     - not recorded

Before the change a slot took about 11,100 cells, and seven slots came to
110,233 cells at commit ab5885a. Most of the growth per slot is the update
sequencer (about 3,900 cells for the float adder, the log and table steps
of the fine stage and a 16 x 18 multiplier) and about 400 more context
flops.

Five slots are the count nearest 105,000 cells (112,759 against 94,943 at
four), and at the frozen outline of 3,095.82 x 2,063.88 um they keep the
utilization after the scan swap near the 66% of the requirements, so
``NUM_SLOTS`` defaults to 5. Five slots cancel the three tones of one PAL
station with two to spare, where seven gave four to spare.

Not recorded: timing after layout at four and seven slots, which were not
laid out.
