Slot matching and close tones, releases 1.0 and 1.1
====================================================

Design review findings R28 and R29 were turned into bench cases before the
fix, and the same bench was then run on the release 1.1 RTL and model. The
bench is the 1.1 test patch (``eco/patches``) on top of the 1.0 bench. Both
runs are ``make bench`` (two-state and four-state simulation of all twelve
runs): release 1.0 is commit 21a3251 with the patched bench, release 1.1
the patched tree of commit a9b7d5a.

Cases
-----

Both cases are in the tracking run, beside its own tones on channel 2,
with T2 frames of 4 symbols and pilots every 3 carriers over 4 symbols.

* Channel 1, windows of 4, 33 symbols: pairs 1.17 carriers apart at equal
  power across the pilot at 1500 (1499.60, 1500.77), 7 apart at equal
  power (3000.35, 3007.35), 7.7 apart and 6 dB apart (3700.20, 3707.90),
  and 2.5 apart and 10 dB apart between the pilots at 1200 and 1203
  (1200.30, 1202.80).
* Channel 3, windows of 2, 7 symbols: located carriers laid out by pilot
  errors alone. From the second window the peak first in list order,
  2007.77, lies 5.77 carriers from slot 0 and 6.23 from slot 1, while
  slot 0's own peak is located at 2003.41.

Every run prints ``FIGURE increase_db``: for each tone, the residual over
the data cells within 16 carriers after the specification's settling time
against the same cells uncancelled, the largest over the run's tones. A
tone with another tone within 8 carriers is judged by this figure alone
and is not counted in ``cancellation_db``. The checks of the 1.1 rule
print messages that begin with "release 1.1 matching".

Results
-------

.. list-table:: Tracking run
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.0
     - Release 1.1
   * - pair 1.17 apart, equal
     - -1.66 dB, one slot
     - -1.66 dB, one slot
   * - pair 7 apart, equal
     - 0.00 dB, one slot
     - 0.00 dB, one slot
   * - pair 7.7 apart, 6 dB
     - +5.50 and +5.51 dB, slots at 3700.20 and 3708.09
     - 0.00 dB, one slot at 3708.09
   * - pair 2.5 apart, 10 dB
     - 0.00 dB, one slot
     - 0.00 dB, one slot
   * - channel 3 layout
     - slots 0 and 2 on one peak (2003.50, 2004.00), slot 1 released
     - one slot, at 2003.50
   * - read-backs with two slots within 8 carriers
     - 114
     - 0
   * - ``increase_db``, ``cancellation_db``
     - 5.5, 26.4
     - 0.0, 26.4

On release 1.0 the pair 7.7 apart is located as two carriers at the first
window end, each gets a slot, and the fine stages place them 7.9 carriers
apart. Once both subtract, from symbol 25, the two loops push each other
off:

.. code-block:: text

   residual channel 1 symbol 25 tone at 3700.200: 38.3 dB before, 29.4 dB after
   residual channel 1 symbol 26 tone at 3700.200: 39.2 dB before, 49.4 dB after
   residual channel 1 symbol 27 tone at 3700.200: 39.5 dB before, 48.1 dB after

On channel 3 release 1.0 works the case as R29 describes: slot 0 takes
2007.77, slot 1 misses twice and is released, and 2003.41 gets slot 2, so
two slots sit on one peak:

.. code-block:: text

   read-back channel 3 after its symbol 4: slots 0 at 2002.000 1 at 2014.000 2 at 2003.406
   read-back channel 3 after its symbol 6: slots 0 at 2003.500 2 at 2004.000

The tracking run fails on release 1.0 with these lines, and the eleven
other runs pass:

.. code-block:: text

   release 1.1 matching: channel 1 has 2 active slots from 3698.20 to 3709.90, 1 expected
   release 1.1 matching: channel 3 has 2 active slots from 1998.00 to 2016.00, 1 expected
   release 1.1 matching: subtraction raised the interference beside the tone at 3700.200 of channel 1 by 5.50 dB
   release 1.1 matching: subtraction raised the interference beside the tone at 3707.900 of channel 1 by 5.51 dB
   release 1.1 matching: slots of channel 1 within 8 carriers after its last window end: 3 at 3708.0938 and 4 at 3700.2031
   release 1.1 matching: slots of channel 3 within 8 carriers after its last window end: 0 at 2003.5000 and 2 at 2004.0000

Outputs and read-backs match the model in every run on both releases, so
the failures on 1.0 are the 1.0 rule itself. On release 1.1 all twelve
runs pass in both simulators.

The pairs 1.17 and 7 carriers apart, which the review found 4.5 and 2.8
dB worse than uncancelled, gave no increase on release 1.0 in this run:
each held one slot, so only one tone of each was tracked. The harm depends on the noise draw,
and three other arrangements of the same pairs showed none on 1.0, so the
case was kept in the form that shows it.

The first 1.1 rule matched within 8 carriers and kept new slots 16
carriers away. pilots_sparse then failed ("tone at 2916.7000 located at
2908.2500, beyond 4.00 carrier"): the located position of one tone moved
by up to 20 carriers between window ends, the slot at 2908.25 missed, and
no better placed slot could replace it. Matching within 16 carriers
(review finding R43) fixed it, and that run now places both tones of its
window-2 channel within 0.3 carrier (0.26 and 0.14).

Bench time
----------

The cases add 113,160 ``core_clk`` cycles to tracking. To make room,
pilots_sparse ends at 35 symbols instead of 45 (its window-16 channel
places its tones by symbol 31, and its final read-backs equal those of 45
symbols within 1/64 carrier) and channel 1 of tracking stops at its window
end after symbol 32. In all the twelve runs take 1,562,214 cycles against
1,505,389, and sign-off's simulation time in one pair of runs on the same
loaded machine rose from 28.4 to 29.6 s.

Not checked
-----------

* The mutant check needs every run to pass, so on release 1.0 it was run
  on a copy of this bench whose 1.1 checks only print. It caught the same
  mutants as the 1.0 bench.
* The increase check was seen to fail once on a bad input: with 64 added
  to every output cell beside a tone, protocol failed with "release 1.1
  matching: subtraction raised the interference beside the tone at
  2500.700 of channel 1 by 2.50 dB".
* Mutant 110 of the 1.0 sign-off, put by hand into the 1.1 RTL, fails the
  1.1 tracking run ("tone at 3601.500 of channel 2 cancelled by -0.2 dB,
  under 15.0 dB"), as it fails the 1.0 bench.
