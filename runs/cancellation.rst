Location and tracking redesign
==============================

Cause
-----

The tracking run on the RTL of ab5885a printed the residual interference
beside each tone (cell LSB squared, data cells within 16 carriers):

.. code-block:: text

   residual channel 0 symbol 9 tone at 2400.450: 34.2 dB before, 45.1 dB after
   residual channel 0 symbol 8 tone at 1700.300: 39.9 dB before, 41.1 dB after
   residual channel 0 symbol 9 tone at 3000.700: 43.9 dB before, 35.4 dB after

Subtraction made two of three tones worse. The locator placed them 0.34
and 0.41 carrier off, and the loop tracked amplitude and phase but not
position. A kernel that is 10% wrong at the nearest carrier needs the
position to about 0.05 carrier, and the locator's bins cannot give that,
because they keep no pilot positions (design review, R13 and R14).

Fix
---

Each slot now places its own tone (specification, section Interferer
slots). A fine stage takes the residual power of the two nearest pilots
on each side over several symbols and places the tone by the 1/d^2 law
from the pilots' own carriers. The side of the nearest pilot comes from
the sign of two pilots' residuals in one symbol, or from a score margin.
The loop's second term then moves the position itself, from which the
phase step follows, and the slot subtracts only after seven steady
updates. The design was first tried on the reference model alone with a
testbench of the model and the bench's signal source, outside the
repository, then written into the specification, the model and the RTL,
and reviewed again (R23 to R36).

What the model trials showed on the way:

- The first fine stage, two samples per pilot and a move test of half a
  carrier, placed a tone 0.5 carrier above a continual pilot on the wrong
  side about one time in six. The loop then locked 0.8 carrier off, on
  the next alias of the phase step, and added 3 dB. The sign test
  removed this case.
- A tone on a carrier jittered across it and spread leakage into its
  neighbours when the kernel's position was truncated. The position is
  now rounded to 1/64 carrier, and a tone whose neighbours lie within an
  octave of the noise floor is placed on its pilot and never subtracted.
- A window of 2 symbols under a pattern of Dy 4 sees half of the
  scattered pilots, so the locator missed a tone in every other window
  and released its slot twice in 36 symbols. The specification now asks
  for W of at least Dy, and the tracking and fractions runs use 4.
- The reset loop gains (KP 2, KF 4) settle within the bound, so they were
  kept.

Result
------

Bench runs on the RTL of commit 2da1eb3 (Verilator, symbols 33 to 36,
after the specification's settling bound), residual beside each tone:

.. list-table::
   :header-rows: 1

   * - Run
     - Tone
     - Case
     - Before (dB)
     - After (dB)
     - Cancellation (dB)
   * - tracking
     - 1700.30
     - cancelled
     - 39.5
     - 14.5
     - 25.0
   * - tracking
     - 3000.70
     - cancelled
     - 44.4
     - 18.9
     - 25.5
   * - tracking
     - 2400.45
     - cancelled
     - 36.2
     - 3.0
     - 33.3
   * - tracking
     - 3601.5
     - cancelled
     - 38.4
     - 9.7
     - 28.7
   * - tracking
     - 1200.0
     - on a carrier
     - 34.6
     - 34.6
     - 0.0
   * - fractions
     - 700.5
     - cancelled
     - 42.8
     - 9.3
     - 33.4
   * - fractions
     - 2013.45
     - cancelled
     - 46.2
     - 10.7
     - 35.5
   * - fractions
     - 2402.015625, 3132.984375
     - within 1/64 of a carrier
     - 16.8, 16.9
     - 16.8, 16.9
     - 0.0

``FIGURE cancellation_db`` is 25.0 in tracking and 33.4 in fractions, so
``bench_min_cancellation_db`` is 25.0 against the goal of 15. The slots of
the cancelled tones read back within 0.0031 carrier of their tones, and
the pilots_sparse run's tones, which lie between scattered pilots and are
tracked but not subtracted, within 0.2 to 2.9 carriers (its check allows
4).

Not covered
-----------

The tones within 1/64 of a carrier leak 17 dB of interference into their
neighbours and are left as they are, as the specification states. No run
has a tone under the sign test's absence that settles (the bound of
8 Dy + 12 symbols is longer than the runs). The open review findings R27
to R30 and R33 (two tones close together, matching order, a tone that
moves, frame closing symbols) have no run.
