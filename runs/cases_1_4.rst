Release 1.4 cases
=================

Each fault of release 1.3 that release 1.4 mends has a case that fails on
release 1.3 and passes on release 1.4. The three mends were made apart,
each on the release 1.3 sources, and then merged. The figures of the
first three sections come from the testbench on each mend's sources and
on the release 1.3 sources with that mend's case file, in the four-state
simulator; those of the last sections from the merged sources
(``build/eco4/tree`` of the final sources, ``make eco4-review-runs``,
``make eco4-unit-update`` and the bench check of ``signoff run
signoff/pyrite_aci_eco4.toml --only lock,design,bench,coverage``).

Tone just beyond a continual pilot (R26, R69)
---------------------------------------------

Cause. The fine stage's sign test paired only C_L0 and C_R0, the nearest
pilots on either side of the slot's integer position m. A tone 0.26
carrier above the continual pilot at 3430, placed by its first window
just below 3430, has m = 3429, so L0 is the scattered pilot at 3420, nine
carriers away and in the noise, and R0 the continual pilot. Since release
1.3 a residual under the clear margin leaves the test out, so no vote
formed. The scores then differed by under half an octave and the offset
(18) exceeded 12, so near stayed 0 and the slot tracked without
subtracting.

Fix. The sign test also runs on the outer pairs (C_L1, C_L0) and (C_R0,
C_R1), under the same clear margin, and counts only "apart": residuals in
opposite quadrants, as they are or turned by 45 degrees, which lie at
least 90 degrees apart, so the test keeps the product's error bound. A
symbol moves the vote by one step however many tests form, and none when
they disagree. The outer tests form only once L0 and R0 hold two samples,
so a vote that rests on one places the tone at the same end with a on
that test's side. Ten registers per slot (four sign bits and a flag per
side at the candidates, two held flags, two clear flags). The update
engine's unit testbench gained 48 directed checks (each side, the other
side's pilot stronger, one sample across, not apart); removing the side
guard fails 16 of them, removing the two-sample condition 8.

.. list-table:: review_beside_continual (issue input, channel 0, 60 symbols)
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.3
     - BENCH FAIL: tracking 1, cancelling 0, 0.0 dB over symbols 33 to 59
   * - release 1.4
     - BENCH PASS: placed at 3430.250 after symbol 10, subtracts from
       symbol 18, 27.6 dB over symbols 33 to 59, increase -27.5 dB

Eight scratch runs of eight tones each (0.1 to 0.7 carrier from a
continual pilot, partner 15.2 to 20 dB over the noise, amplitudes 250 to
400, random sides and phases, not committed): release 1.3 left 10 of 64
tones unsubtracted and failed 7 runs; the mend subtracted all 64, the 10
recovered ones by 19.1 to 29.7 dB, reaching 15 dB by symbols 20 to 27,
with no increase and no mismatch against the model. In pilots_sparse the
tone at 1266.40 beside the continual pilot at 1266 is now placed at
1266.344 and subtracted from symbol 20, which release 1.3 had lost to the
clear margin. It reads +0.17 dB within its reaction time and 0.00 dB after.

Partner near the clear margin (R26)
-----------------------------------

Cause. near after a sure side was set from the vote and the clear margin
alone. With one or two samples of a partner 9.9 dB above the noise, b's
power read 54 steps under a's where the geometry gives about 67, so a
tone 1.32 carriers from a continual pilot was placed 0.40 carrier off,
beyond the loop's range of 3/8 carrier. Its first subtraction raised the
interference beside it.

Fix. near after a sure side also needs the offset within a reach,
``R[grade] = round(30 2^(grade/5))`` (30 to 120 in 1/64 carrier), where
grade counts b's clearance above the clear margin in half octaves plus
one from two samples on, with no limit above grade 10, or from grade 5
for a partner within 3 carriers of a. The table comes from a search over
the stage's own arithmetic (tones up to 2 carriers from a, S of 2 to 32,
partners 3 dB below to 25 dB above the noise, c = 1 and 2, 20,000
placements a case): at most 0.065% of near placements lie beyond 3/8
carrier, against up to 27% without the reach. Twelve registers per slot
hold the grade (step 8) and the limit (step 9), so that the placement at
step 10 compares a register (run record Release 1.4).

The bench's window sum did not show the harm on release 1.3 (-0.13 dB,
since the guard restarted the slot), so a case file can now ask for every
symbol to be judged (``each_symbol``).

.. list-table:: review_r26_margin (15 tones 1.32 carriers below a continual pilot, partner 9.9 dB)
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.3
     - BENCH FAIL: tone at 2273.68 of channel 0, symbol 17, +2.13 dB
       (placed at 2273.281)
   * - release 1.4
     - BENCH PASS: no harmful symbol, the fifteen tones tracked and not
       subtracted, the tone at 3955.5 cancelled by 34.4 dB

The price is cancellation. Tones 3/4 carrier from a continual pilot now
need a partner 19 dB above the noise, and Dx 3 tones more than 1/2
carrier from the nearest pilot carrier 20 dB (specification, Settling and
cancellation). The fractions tone at 700.5 (partner 11.7 dB, outside the
table) is no longer subtracted, and the tracking run's cancellation
figure moved from 26.4 to 26.8 dB because its Dx 3 tone at 3000.70 left
the table. The case depends on one noise draw placing a tone wrongly on
release 1.3; the issue's own channel 2 draw placed it well there.

Single strike from a beat (R49)
-------------------------------

Cause. Release 1.3 stopped the subtraction at every strike, and a strike
from a beat of a stronger tone's leakage beyond its slot's window stopped
a weak slot for K - 1 symbols.

Fix. A strike stops the slot at once only when it is large, ``D <
-2^msb(P)`` with ``P = A.V`` the slot's own leakage power on D's scale
(``D / P = dP / S``), or when it follows a strike, or while the slot is
stopped. The row and the restart at K are unchanged. The position of P's
highest bit is kept at step 8, the size taken at step 12 with the strike:
six registers per slot, no change to the schedule or the two-cycle paths.
Measured ``D / P`` at strikes (model): steps of 0.3 carrier at KP 1 and 3,
-2.52 and -3.04; tones switched off, -0.99 to -1.21; a pair 1.17 carriers
apart, -1.53; the beat of review_r49, -0.06; those of review_beat, -0.00
to -0.89.

.. list-table:: Guard cases
   :header-rows: 1

   * - Run
     - Release 1.3
     - Release 1.4
   * - review_beat (issue input, W = 4, measured symbols 69 to 75)
     - fail, weak tones 6.7 and 6.2 dB
     - pass, 15.3 and 15.2 dB
   * - review_r49
     - fail, weak tone 6.8 dB and the restart
     - fail on the restart and the end state only (listed), weak tone
       15.5 dB
   * - review_step_kp3, review_step_kp1
     - pass, 0.00 dB after the reaction time
     - pass, 0.00 dB (reactions +3.30 and +2.81 dB)
   * - update engine unit testbench
     - fail with the new directed checks (32 of 614, the single small
       strikes)
     - pass, 0 of 614

The issue gives its window as "WINDOW field 4"; the case reads it as W =
4, as review_r49 does, so the bench measures symbols 69 to 75 rather than
66 to 75. Other noise draws of the same pair gave beat strikes of -0.64
and -0.88, which stop the slot when P lies high in its octave (R72).

Merged sources
--------------

.. list-table:: Runs on the merged release 1.4 sources
   :header-rows: 1

   * - Run
     - Result
   * - twelve runs (sign-off's bench check)
     - pass; FIGURE cancellation 32.4, 32.2 and 26.8 dB, increase 0.0,
       also in the whole sign-off of the final layout
   * - review runs
     - 9 of 10 pass; review_r49 fails on the restart and the end state
       (listed)
   * - update engine unit testbench
     - pass, 24,432 updates, 0 mismatches, 0 of 670 directed checks
   * - frame counter and matcher unit testbenches
     - pass
   * - coverage (sign-off)
     - pass, with the configuration's existing exclusions only

Dx 3, Dy 4 rows
---------------

The table of Settling and cancellation promised cancellation for Dx 3
tones that the design does not give. Runs of four channels (Dx 3, Dy 4,
W = 4, one tone of 380 per channel, noise 1.5 LSB per component, 56
symbols, scratch case files, not committed) on the merged sources gave
2, 1 and 0 of 8 tones subtracted at 0.05, 0.1 and 0.17 carrier from the
nearest pilot carrier, 7 of 8 at 0.35, and 8 of 8 at 0.4 and 0.45 (22.9
to 36.9 dB). The specification now derives the distance from the noise
of the scores (cancelled from 0.4 carrier at these levels, 0.49 with
leakage only 20 dB above the noise) and gives the table.

Review and cross-kit cases
--------------------------

The revised rules were reviewed from the requirements and the plan
alone (design review R68 to R77). R69 and R73 to R77 were mended in the
text; R68 (a second tone at an outer pilot), R70 and R71 (a small first
strike after a change, and the floors' share of D and P, which can leave
a vanished tone's first strike small) and R72 (review_beat's margin
depends on its draw) stay open.

The cross-kit workload gained the cases of releases 1.3 and 1.4
(``--fine-cases``), and ``scripts/eco4_reach.py`` counts their decisions
on a probed copy of the RTL: clear margin 19, weak partner 2, skip 1,
start beyond the last carrier 2, late cut 1, left and right outer steps 1
each, reach refusing 1 and allowing 2, small strike 1, large strike 4,
with release 1.2's cases still reached. The workload without the new
cases fails the reach check with six decisions missing. The run takes
253,700 cycles, 1.5% more than before.

Not run here: Verilator for the mends' sources; other seeds of the
bench; the loop-equation figures of the guard section's beat paragraph,
which were computed under release 1.2's rule.
