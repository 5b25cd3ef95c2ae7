Release 1.5 cases
=================

Both faults of release 1.4's subtraction guard that release 1.5 mends
have a review case that fails on release 1.4 and passes on release 1.5.
Each case uses the bench's new ``halts`` check or a 1.5 case file, so the
release 1.4 figures come from the release 1.4 RTL and reference model
with the release 1.5 testbench (``tb/`` of ``eco/patches_1_5``). The
figures of the scratch draws come from case files that were not
committed, run in the four-state simulator on the same two sources; the
guard's ``D / P`` values come from a copy of the reference model that
prints each update of a watched slot.

Single beat strike (R72)
------------------------

Cause. Release 1.4 took a strike as large when ``D < -2^msb(P)``.
``2^msb(P)`` lies anywhere in (P/2, P], so a beat strike that added
between half and all of the slot's own leakage S stopped a cancelling
slot for K - 1 symbols whenever P lay high in its octave.

Fix. A strike is large only where ``-D - 1`` exceeds P at four
significant bits, beyond S, and always beyond 9S/8. A smaller strike
stops the slot only when the update before was doubtful: it struck, or
found D below ``2^(msb(P) - 3)``, S/16 to S/8. The doubt bit replaces the
row term of release 1.4, which it contains.

.. list-table:: review_beat_strike (92 symbols, weak tones 69 to 91)
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.4
     - BENCH FAIL: channel 1's weak slot stops at symbols 51, 66 and 75,
       on single strikes of -0.94, -0.92 and -0.55 S after helpful
       updates (P at 1.48, 1.29 and 1.99 times a power of two); 15.2 and
       10.3 dB
   * - release 1.5
     - BENCH PASS: no stop of either weak slot, strikes of -0.13 to
       -0.94 S leave them subtracting; 15.2 and 15.4 dB

Scratch draws: review_beat's pair with weak tones of 150 at twelve phases
and two phases of the strong tone (24 runs, 48 weak tones). Release 1.5
gives the same figure as release 1.4 for 44 tones, more for three (8.2
to 14.2, 12.2 to 12.9 and 15.2 to 15.3 dB) and less for one (15.0 to
14.9 dB). Ten tones on 1.4 and nine on 1.5 reach 15 dB, since the
stronger tone's leakage caps the weak ones near 15 dB in this geometry
(specification, Verification). In the 1.4 traces of these and 96 more
draws (weak tones of 160 to 200) single beat strikes reached -1.46 S, so
beats beyond S still stop a slot on 1.5. ``make beat-draws`` on the 1.5
tree gives the same spread over seeds 1 to 9 as on 1.4: 7 of 18 weak
tones at 15.0 to 15.8 dB, 8 at 13.3 to 14.9 dB, and channel 0's in
seeds 3, 4 and 8 tracked and not subtracted (3.4 dB).

Resume into harm (R58)
----------------------

Cause. A stopped slot resumed after K - 1 updates without a strike.
Such an update shows only that the error of its own symbol was below the
tone. After a step of 0.688 carrier at KP 2 the first update struck with
-1.53 S and the slot stopped. Of the three updates that followed, two
found the subtraction would remove 0.14 S and 0.16 S, the slot resumed,
and the first resumed symbol was harmful (-0.68 S). Release 1.4 lets a
single small strike pass after any update, so the next symbol was
subtracted too.

Fix. A stopped slot counts only updates that help, with D of
``2^(msb(P) - 1)`` or more (S/4 to S/2); any other update sets the count
back to 8 - K. The first resumed symbol is then judged like any symbol
after a helpful update.

.. list-table:: review_resume_step (34 symbols, channel 2 judged after symbol 18)
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.4
     - BENCH FAIL: subtraction raised the interference by 0.018 dB after
       the reaction time (symbols 23 to 33)
   * - release 1.5
     - BENCH PASS: the slot stays stopped from the strike after symbol 18
       until it restarts; increase 0.00 dB

Scratch draws of the same step at twelve phases of the tone: release 1.4
raised the interference after the reaction time in two (0.018 and
0.021 dB), release 1.5 in none. Steps of 0.66, 0.72 and 0.90 carrier at
the same twelve phases passed on both.

Rules weighed
-------------

Two other rules were run on the same draws and left out:

* A strike on the first symbol after a resume stops the slot whatever
  the update before found. In the draw of review_beat's pair with the
  weak tone of channel 0 at 330 degrees, the beat's period of four
  symbols met every resume after K - 1 = 3 stopped symbols, and the weak
  tone fell from 14.2 dB (1.4) to 4.8 dB.
* A large strike beyond 2P spares beats of up to 2S, but takes the
  step's first strike (-1.53 S) as small, and review_resume_step's draw
  then raised the interference by 0.02 dB after the reaction time.
* A doubt bound of ``2^(msb(P) - 1)`` (S/4 to S/2) stopped the weak slot
  of one draw at a beat strike of -0.38 S after an update of 0.21 S, and
  it fell from 13.4 to 8.2 dB. The bound of ``2^(msb(P) - 3)`` keeps
  that update clear.

Timing of the new tests
-----------------------

On the first layout of the change the large-strike test, built on the
highest-bit encoder of the accumulator and a select of the three bits
below it, read -0.29 ns in the flow's final report (worst endpoint
``large_strike``, the encoder a ripple of 16 gates). Comparing whole
bounds (``8 (-D - 1)`` against ``(9 + top(P)) 2^msb(P)``, D against
powers of two) gave -1.08 ns after the routed change, since D itself
arrives late from the accumulator, and -0.60 ns in the final report from
the shifted bound. The accumulator holds D from step 12 to step 17 and P
from step 8 to step 10, and ``own_level`` and ``own_below`` load at steps
8 and 9, so the guard's three decisions now load at step 13 and the
three bits of P at step 9, as two-cycle paths from ``acc_im``, ``own_level``
and ``own_below`` under assertions of the engine (specification, Two-cycle
paths of the update engine). The assertions fired 244 times in the
tracking run with ``acc_im`` changed at the loop's step 8, 244 times with
it changed at step 12, and 167 times with ``own_below`` loaded at step 12
as well.

Checks on the 1.5 sources
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - twelve runs
     - pass; cancellation 32.4, 32.2 and 26.8 dB, increase 0.0 dB, the
       same figures as release 1.4
   * - review runs (``make eco5-review-runs``)
     - 11 of 12 pass; review_r49 fails on its listed restart at symbol
       80, as on 1.4
   * - review cases of ``eco/cases_1_4`` (``make eco5-review-cases``)
     - review_fifth_slot, review_outer_turned and review_step_kp3_weak
       pass
   * - update engine's unit testbench
     - UPDATE UNIT PASS, 1,206 directed checks and 25,305 random
       updates at seeds 1 to 3; 104 directed checks (13 cases at KP 0 to
       7) fail on the 1.4 engine. 13 of 14 mutants of the new logic fail
       it; the 14th (helps without the sign test) is equivalent, since
       helps is read only without a strike
   * - matcher's and frame counter's unit testbenches
     - MATCH UNIT PASS at three to eight slots, FRAME UNIT PASS
   * - cross-kit reach (``make eco5-cross-kit-reach``)
     - ECO5 REACH PASS with ``--resume-cases``: a strike between
       ``2^msb(P)`` and P left a slot subtracting (3), a strike after a
       doubtful update stopped one (1), and a stopped slot's count was set
       back (2)

The strikes that the specification's table gives were read again on the
1.5 sources: the steps' first strikes -2.52 and -3.04, the tones switched
off -0.99, -1.15 and -1.21, the pair under one slot -1.53, review_beat's
beat strikes -0.01 to -0.89, review_r49's -0.06.

Not run: the review findings R78 to R84 (design review) were not turned
into cases; R79's figures come from the reviewer's loop equations, not
from the bench.
