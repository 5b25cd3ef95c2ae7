================================
Release 1.2 cases on 1.1 and 1.2
================================

The cases of release 1.2's findings were run with sign-off's design and
bench checks in Verilator on the patched tree of release 1.1 with the 1.2
testbench and cases (before), and on the patched tree of release 1.2
(after), the patches of ``eco/patches_1_2`` as committed. The 1.1 tree takes
the same testbench and cases, since ``FRAME`` is the only field whose
width differs and the bench reaches it through the ring alone. The design
check passes on both. The bench fails five runs on release 1.1 and passes
all twelve on release 1.2:

.. code-block:: text

   1.1  FAIL  bench  11 of 16 items passed  pilots_sparse, pilots_dense, fractions, ring, tracking
   1.2  PASS  bench  16 of 16 items passed, the runs 52 s in all (busy machine)
   1.2  figures: bench_max_increase_db=0.0 bench_min_cancellation_db=26.4

The subtraction guard as first built resumed a stopped slot at its first
update without a strike, and failed pilots_sparse and fractions on harm
after the reaction time (+0.26 and +1.32 dB for the drifts of 0.5 and 1
carrier, +0.000 dB, over 0 unrounded, for the step). A stopped slot now
resumes only after K - 1 updates in a row without a strike, and those
windows read 0.00 dB. Reaction figures are the increase over the two
symbols from the change, window figures the increase after them to the
end of the
run, and cancellation is judged up to the change.

.. list-table:: Cases on release 1.1 and 1.2
   :header-rows: 1
   :widths: 16 8 36 20 20

   * - Run, channel
     - Finding
     - Case, tone
     - 1.1 (dB)
     - 1.2 (dB)
   * - pilots_dense, 2
     - R33
     - PP1 frames of 6 with a dense closing symbol, 1266.40
     - increase +0.12, not settled
     - increase -31.16, not settled
   * - pilots_dense, 2
     - R33
     - same, 2306.45
     - increase +1.16, not settled
     - increase -34.68, not settled
   * - pilots_dense, 3
     - R33
     - PP2 frames of 6 with a dense closing symbol, 2014.45
     - increase +0.51, cancellation -1.6
     - increase -33.32, cancellation 32.9
   * - pilots_dense, 3
     - R33
     - same, 3246.65
     - increase 0.00, cancellation 0.0
     - increase -32.30, cancellation 32.2
   * - fractions, 1
     - R33
     - frames of 264, ``FRAME`` 264, 2402.40
     - increase -1.18, cancellation 0.8
     - increase -33.07, cancellation 32.4
   * - fractions, 0
     - R33
     - no frames, same ``FRAME``: 700.50 and 2013.45
     - cancellation 14.6 and 5.3
     - cancellation 33.4 and 35.5
   * - fractions, 1
     - R38
     - tone 18 dB stronger appears 8.9 carriers below the tracked 3420.30
     - kept out, slot stays at 3420.30
     - replaces the slot (3411.75)
   * - fractions, 1
     - R30
     - step of -0.5 carrier at symbol 27, 888.30
     - reaction +4.26, window +2.89
     - reaction +4.37, window 0.00
   * - tracking, 1
     - R38
     - tracked 2200.40 switches off after symbol 23
     - reaction +5.78, window +0.34
     - reaction +5.78, window 0.00
   * - pilots_sparse, 0
     - R30, R39
     - drift of 0.5 carrier, 1266.40
     - reaction +1.90, window +0.52
     - reaction +1.90, window 0.00
   * - pilots_sparse, 0
     - R30, R39
     - drift of 1 carrier, 3246.65
     - reaction +11.45, window +1.35
     - reaction +11.45, window 0.00
   * - pilots_sparse, 0
     - R30, R39
     - drift of -2 carriers, 3665.60
     - reaction +7.83, window -0.23
     - reaction +7.83, window -0.09
   * - tracking, 2
     - R38
     - cancelled 3601.50 switches off at symbol 30 (added after the
       first mutant draw, for mutant 27)
     - not run
     - reaction +126.71 (against noise alone), window 0.00, slot stopped
   * - ring
     - R33
     - ``FRAME`` written 0xFFFF and 276
     - reads 0x00FF and 0x0014
     - reads 0x01FF and 0x0114

Release 1.1 rotates the slots before each frame closing symbol instead of
the first P2 symbol, and with ``FRAME`` 264 every eighth symbol on both
channels of fractions. Release 1.2 follows both. The drift cases compress
a transmitter's drift by 2,000 to 8,000 times, so they test the guard and
not a real drift.

The runs of the subtraction guard lie outside the twelve (``make
review-runs``, in the four-state simulator). The figures below come from
the Verilator binary of the twelve runs, run alone while other
simulations loaded the machine; review_r47 is from the final rule, the
others from the rule before its last revision, whose results
``make review-runs`` gave again on the final one.

.. list-table:: Runs of the subtraction guard on release 1.2
   :header-rows: 1
   :widths: 22 14 10 54

   * - Run
     - core_clk cycles
     - Time (s)
     - Result
   * - review_r47
     - 1,421,017
     - 39.1
     - pass, no restart, increase -8.71 and -8.72 dB (-9.86 and -10.01
       with the guard off)
   * - review_r48
     - 508,305
     - 13.2
     - fails. One restart (symbol 45) and the slot kept, but it reads
       tracking and not cancelling at the end, 0.0 dB from symbol 80
   * - review_r49
     - 756,646
     - 17.6
     - fails. The weak slot restarts once, at symbol 80
   * - review_r47 at KP 4
     - 1,421,030
     - 33.4
     - pass, no restart, increase -5.1 and -4.9 dB
   * - review_r47 at KP 6
     - 1,421,030
     - 36.6
     - fails, 3 and 4 restarts

In review_r49 channel 1 first held a tone of 150 at 2282.45 beside one of
1500 at 2306.45, at the reset threshold of 4 octaves. The strong tone's
sidelobes were located as peaks 19 to 92 carriers away and took four
slots, and the weak tone was matched to the one at 2287.5, so the restart
check never watched a slot of its own. With ``THRESHOLD`` at 7 octaves
only the two tones are located (6 octaves still let a sidelobe 17
carriers above through at one window end), and the weak tone gets slot 1,
which tracks at 2283.47 from symbol 41. The strong tone's leakage beyond
the 32 carriers of its slot lies within 16 carriers of the weak tone and
held its cancellation to 14.3 dB at 24 carriers, at levels 2.5 and 4 dB
higher and at lower noise alike, so the weak tone moved to 23 carriers
(2283.45), where it is cancelled by 15.5 dB over symbols 69 to 75. After
the strong tone switches off at symbol 76 its slot subtracts for two more
symbols, the weak slot strikes four times in a row and restarts:

.. code-block:: text

   restarts: slot 1 of channel 1 back in its fine stage at 2283.438 before its symbol 80
   CHECK FAILED: slot of channel 1 from 2281.00 to 2286.00 went back to its fine stage 1 times, 0 to 0 expected

At 21 and 22 carriers the weak slot restarted in the same way. At 24
carriers it did not at these levels, and did 4 dB higher. The end check of the switched-off tone reads the weak
slot, its nearest, so it fails with it.

The restart check was run on a copy of review_r47 with ``LOOP_GAIN`` KP
4, where the specification says a jump of more than 95 degrees restarts a
slot. The 135-degree jumps stopped the subtraction for four symbols
(symbols 62 to 65) and did not restart either slot, so the check passed
and was not seen to fail there. The 95 degrees hold for mu at its least,
2^-KP, and the loop's mu was larger, so the specification's figure is a
bound for the smallest mu only. At KP 6 the same copy restarted the
slots 3 and 4 times and the check failed as it should:

.. code-block:: text

   CHECK FAILED: slot of channel 0 from 1000.50 to 1004.50 went back to its fine stage 3 times, 0 to 0 expected
   CHECK FAILED: slot of channel 0 from 1400.50 to 1404.50 went back to its fine stage 4 times, 0 to 0 expected

.. list-table:: Bench time, twelve runs
   :header-rows: 1
   :widths: 40 20 20

   * - Measure
     - 1.1 cases (earlier)
     - 1.2 cases
   * - core_clk cycles
     - 1,550,948
     - 1,877,147
   * - runs alone, sum of run times, 1.2 RTL (busy machine)
     - 44 s
     - 59 s
   * - same on 1.1 RTL
     -
     - 53 s

The profile of the tracking run (perf, with functions named after their
source) put 97% of the time in the design and the scheduler. A third of
it is the kit's clock-gate cell model, the testbench's own code is under
1%, and the model under 1%. Speeding up either cannot pay for the new
cases. The cases fill the G_MIN gaps of the single-channel runs, so each
new symbol in fractions costs 2,561 cycles instead of 4,097, but the bench
is 21% longer and misses the 40 s target. No check was shortened.

Failed or not run:

- review_r48 and review_r49 on release 1.2. review_r47 at KP 4 did not
  show the restart that the specification gives there.
- The 1.1 column of the bench time is from the earlier cases and was not
  measured again.
- R27, the weaker tone misplaced by a stronger neighbour.
- A drift that the loop follows.
- The changed twelve runs in the four-state simulator (the review runs
  ran there).
