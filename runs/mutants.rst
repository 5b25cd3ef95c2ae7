Mutant survivors
================

The release sign-off of 497ea21 drew 50 mutants and left nine alive: three
of the 30 drawn over all modules (27 caught) and six of the 20 in control
logic (14 caught). Each survivor was followed from its place in the RTL to
the ports. Two change the ports under inputs that no run gave, and each now
has a case that catches it. Six of the others change no port under any
input, and the seventh (99) changes one only where the specification leaves
the outcome free, so no test can catch them and they stay survivors. The
same work gave design review finding R36 a case.

.. list-table:: Survivors of the release run
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Outcome
   * - 0
     - ``u_input.sum_c_correct`` stuck at 1
     - survivor, no port changes
   * - 25
     - ``pop`` stuck at 0 in ``u_scan.push``
     - survivor, no port changes
   * - 28
     - ``prev_q[9]`` stuck at 0 in ``u_scan.live_prev_q``
     - survivor, no port changes
   * - 99
     - ``~cfg_ack`` inverted in the enable of ``u_ring_sync.u_cfg_core_gate``
     - survivor, ports change only within the 2 us rule
   * - 101
     - ``u_input.start_q`` never reset
     - survivor, no port changes
   * - 104
     - the loop's step 0 condition inverted for ``shift_gradient`` of slot 2
     - survivor, no port changes
   * - 105
     - ``(held == 2'd1) & pop`` stuck at 0 in ``u_scan.push_to_head``
     - caught by window_ends
   * - 106
     - ``abort`` of slot 0's update stuck at 0
     - survivor, no port changes
   * - 110
     - ``e_channel == ch`` inverted in slot 3's settings gate of channel 2
     - caught by tracking

Each caught mutant was put by hand into a copy of the RTL, and the
testbench was built on the copy as sign-off builds it and run with every
register starting at all ones, as the mutant runs do. Only the run named
above failed. The seven survivors, put in the same way, pass all twelve
runs, and so does the unmutated RTL.

Mutant 105
----------

The locator's scan takes bin words into a buffer of two words and steps
through the head word's four bins, one per cycle, popping it at the fourth.
A word that arrives in the cycle of that pop must become the head. With the
mutant it goes to the tail, the head word is stepped through a second time,
and the arriving word is lost. When that word is the scan's last, its done
flag goes with it and the scan ends without a list, so the channel gets no
table, noise or slot assignment from that window.

Word jobs come one per 16 carriers, so a word arrives in a pop cycle only
when the scan's last word follows the word before by exactly four cycles,
which takes a last carrier of 16k + 3 and no gap in the last cells. The runs
used last carriers of 4096, 4100, 6816 and 6912, and no scan of the random
run met the case. window_ends now gives channel 0 a last carrier of 4099.
On the mutant::

    CHECK FAILED at 567731.439 ns: table of channel 0 not valid after its window end
    summary: test window_ends, 72473 core edges compared, 4100 core mismatches,
    11321 ring edges compared, 20 ring mismatches

Mutant 110
----------

Each slot's update keeps the settings of each channel's last end (KP, KF,
guard, frame flag and whether the symbol was complete) in a bank of its own,
loaded at that channel's ends. With the mutant, slot 3's bank for channel 2
loads at the ends of the other channels instead. Slot 3 was active on
channel 2 only in the random run, mostly in its peak phase, where every end
is complete and all channels share one configuration, so the wrong bank
held the right values.

The tracking run now uses channel 2, with channel 0's channel response set
by a new scenario line, so its cells, slot assignments and figures are the
same as before (25.0 dB, slot 3 tracking the tone at 3601.5). Before its
first symbol it sends one start cell of channel 3, cut by that symbol's
start. That incomplete end is the last end of another channel for the rest
of the run, so on the mutant slot 3 never runs its fine stage on channel
2::

    CHECK FAILED at 1638309.893 ns: tone at 3601.5000 located at 3600.4531, beyond 0.25 carrier
    CHECK FAILED at 1638309.893 ns: tone at 3601.500 of channel 2 cancelled by 0.0 dB, under 15.0 dB
    CHECK FAILED at 1638309.893 ns: slot 3 of the tone at 3601.500 of channel 2 reads tracking 0
    and cancelling 0, 1 and 1 expected
    summary: test tracking, 209516 core edges compared, 1365 core mismatches,
    32730 ring edges compared, 58 ring mismatches

Review finding R36
------------------

A slot's update engine sits at step 0 with its fine flag clear after a
reset and after a start that finds no work (the slot inactive on the ending
channel, or in its fine stage after an incomplete end). The RTL before the
fix ran the loop's step 0 whenever the step was 0, so a fine-stage job
starting from that state replaced R0's real residual, the first operand of
the sign test, with the energy sum of the engine's last channel.

The ring run's second crafted symbol gives slot 0 the residuals 21 + 13j at
L0 and 13 - 21j at R0, whose dot product is exactly 0, but the job before it
was slot 0's own fine-stage job on channel 1, which leaves the fine flag
set. The run now sends one cell of channel 3 between the two, cut by
channel 0's start. No slot is active on channel 3, so each engine makes a
start with no work and waits at step 0 with channel 3, whose energy sum is
0. With the old step 0 the dot product is -273, the vote rises to 2 instead
of falling to 0, and the fine stage places the tone with two samples on
each side where the specification waits for four. An RTL copy with the old condition
(``if (!fine && step == 5'd0)``) fails the ring run, and only that run::

    MISMATCH ring at 354955.909 ns, ring edge 7099: in 1 3060174d -> dut 1 34608960,
    expected 1 3460890d

The read-back is ``SLOT_FRAC`` of slot 0 on channel 0: tracking at 1190.5
where the model keeps the fine stage.

Survivors that no test can catch
--------------------------------

**0.** ``sum_c_correct`` enables only the residual that the sum-and-subtract
unit returns to the slots at a pilot. Stuck at 1, pilots of PASS symbols and
ERROR cells return one too. Each correlator multiplies a residual by the
kernel value h of the same cell, and h is 0 for a cell that is not a member
of a NORMAL or BROKEN symbol, so no sum changes. The fine stage takes the
residual and its power only for its candidates, which are member pilots, in
the cycles that their own values arrive, as it already does when member
pilots come in consecutive cycles. Nothing else reads the residual.

**25.** ``push`` differs only when a word arrives while the buffer holds two
words and pops one. The buffer holds two words only when a scan's last word
follows the word before within three cycles (a last carrier of 16k to
16k + 2), and only until the fourth bin step of the word before. Scan words
come one per 16 carriers, the next scan's first word comes at least 16
cycles after this scan's last, and the word of a cut scan symbol comes with
``s_abort`` and is not pushed. This is the reason given for the coverage
exclusion of ``push_request & ~push``.

**28.** ``prev_q`` only takes the q of a pilot bin, or 0. A scan reads only
words written by the complete symbols of one window, at most 16 (a broken or
cut symbol clears ``bins_valid``), and a bin gains at most four pilots a
symbol, each with an error power below 2^25. So V stays below 2^31, its
exponent below 26, ``LOG(V)`` at most 495 and q below 512, and bit 9 of
``prev_q`` is never set. The coverage exclusion of ``held_q[10*t+9]`` rests
on the same bound.

**99.** With the inversion, the core's configuration register loads in the
cycles in which the synchronized request and the acknowledge are both high,
instead of in the first cycle of the request. The ring changes its held word
only after both have fallen, so the core takes the same image one
``core_clk`` cycle later. The only other difference comes when a ring reset
cuts a request to one ``core_clk`` cycle, and the mutant then drops the
transfer that the RTL completes. The interface description lets a symbol
that starts within 2 us of a write see the old or the new value (section
Register writes and the core) and a transfer cut by a reset be completed or
dropped (section Concurrent requests). ``config_received`` has logic of its
own and is unchanged. A test that caught this mutant would hold the core to
a timing that the specification leaves free, so none was added.

**101.** ``start_q`` acts only together with ``valid_q`` (start, member and
error cells) or ``pilot_q`` (the P2 count, read only at an end event, which
needs ``valid_q``). Both are reset and load on the same edge as
``start_q``, so they are 0 while it holds a stale value and it is correct
from the first edge after reset.

**104.** ``shift_gradient`` scales the amplitude step at loop steps 4 and 5,
and only when ``gradient`` is 1. The mutant loads it at every engine edge
except loop step 0, so those steps use the value of steps 3 and 4 of the
same job. It is formed from the energy sum and KP of the job's channel,
which load at that channel's snapshot and end. ``gradient`` is 1 only when
the channel's last end was complete. A complete symbol has at least 4,097
cells, during which no other symbol can end, so the engine is idle when the
job's start comes 15 cycles after the end, and step 5 follows six cycles
later. The channel's next end comes no sooner than 1,536 cycles after the
last carrier (G_MIN), so both banks hold still through the job.

**106.** ``abort`` is set only when the locator writes slot 0 of a channel
during slot 0's update of that channel. The locator writes a channel only
after that channel's scan ends at cycle T, and its matching waits 256 cycles
after the last scan end, so the first write comes at T + 259. The update of
the scan symbol starts at T + 15, because no other symbol can end during
the scan symbol's 4,097 or more cells, and it writes back by T + 41. The
channel's next end comes no sooner than T + 1,536, after the matching's
last write, which the specification places within 1,500 cycles of the scan
(section Interferer locator). So ``abort`` is always 0.

Testbench time
--------------

The additions are three cells in each channel 0 symbol of window_ends and
one cell in each of ring and tracking. Sign-off's bench check measured the
twelve runs on the same machine, beside other jobs, from a copy of the
committed tree and from the changed one in turn. The spread between runs of
one tree is larger than the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - ``rtl_simulation_s``, twelve runs
     - 30.4, 31.0 and 31.9 s
     - 29.6 and 31.5 s
   * - ``bench_min_cancellation_db``
     - 25.0
     - 25.0
   * - ``bench_cancellation_db``
     - 33.4
     - 33.4

No run had to be shortened to stay within the 40 s of the specification.

Sign-off's mutant check on the changed testbench, with the same draw::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Mutants 105 and 110 are caught by window_ends and tracking, and the seven
survivors above remain. Coverage passes with 95.9 % of lines and 92.4 % of
branches, and the twelve runs also pass in the four-state simulator. The
gate-level runs were not repeated.

Release 1.1 draw
----------------

The release run of the 1.1 configuration drew 51 mutants from the patched
RTL and passed its mutant check with 86.7% of the whole draw and 80% of
the control draw caught. Eight survive: the seven above (0, 25, 28, 99,
101, 104, 106), which the patch does not touch, and one new, number 12 of
the whole draw. That run's bench read release 1.0's tracking and
pilots_sparse cases (run record Release 1.1, section After the release
run); the sign-off rerun of commit 6b8120f, whose bench reads the 1.1
cases, drew the same mutants, caught 26 of 30 and 16 of 20 again and left
the same eight::

    build/eco/tree/rtl/aci_locator_match.sv:343: bit 0 of a constant inverted in
    'if (found) begin', in the logic of u_locator.u_match.state

After a match, that state goes to RELEASE instead of MATCH. The release
pass then runs over the slots once more before matching goes on, and
releases again only the slots whose enable is off, which the first pass of
the same window end has already released. Put by hand into a copy of the
patched RTL (``state <= RELEASE`` in that branch), it passes the matcher's
unit testbench at three to seven slots with no mismatch and fails it at
eight slots, on the processing time only: 306 of 20,000 runs and all 20
worst-case runs took up to 895 cycles, against the 839 of the
specification. The twelve-run bench uses five slots and checks no
processing time, so it does not see the cycles, one a slot, that each
match costs.

An earlier version of this record said that the mutant releases, at the
same window end, a slot whose enable the host turns off while that window
end is being matched. That was wrong. The matcher reads the slot enables
that the locator latches at the scan's end (``e_scan``), and the next
latch comes only with the next complete scan symbol, at least 4,097 cycles
later (a symbol is at least 4,097 contiguous cells, at most one a cycle),
while the processing of a window end ends within 1,500 cycles. A
``SLOT_ENABLE`` write therefore never reaches a window end in processing,
and each further release pass of the mutant finds the same disabled slots,
already inactive, and writes them inactive again.

What the mutant changes is time inside the processing. Each match costs
``NUM_SLOTS`` more cycles (five in the block), so the matcher's later writes
(the class, power and activity of slots, and the assignments of the last
step) come up to 25 cycles later, and the slots released by the first step
get the same release write once more per match. Processing ends when both
the matcher and the CSI table writes have ended, and the table ends last.

This was measured by ``make mutant-timing`` (``scripts/mutant_timing.py``):
two copies of the patched tree, one with the mutant, each with prints at
the locator's processing events, run through the twelve runs in the
four-state simulator (76 window ends in all), and the matcher's unit
testbench on both copies. A first measurement by hand, with the same
prints in copies built as sign-off builds the bench, gave the same
figures.

.. list-table:: Processing of the 76 window ends, cycles after the scan's last carrier
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Design
     - Mutant
   * - runs passed, output lines other than the prints alike
     - 12 of 12
     - 12 of 12, alike
   * - latest end of the matcher
     - 422
     - 447
   * - earliest end of the table writes
     - 1,059
     - 1,059
   * - end of processing
     - the same cycle in all 76
     - the same cycle in all 76
   * - release writes (ring run; the others alike)
     - 3
     - 6

The matcher's structure bounds it at five slots. From the write allowance,
256 cycles after the scan's last carrier, it takes at most 6 cycles for the
wait and the release pass, 282 for the matching passes (five slots, five
matches, 16 located carriers, 17 cycles for each active unmatched slot in
a pass and two more a pass), 55 for the spacing step, 128 for assignment
(8 a carrier) and 1 to finish: 472 in all, 497 with the mutant. It ends
by 753 cycles after the scan's last carrier, or by 499 after a later
start, while the table writes of the smallest window (last carrier 4,096;
window_ends has 4,099) end about 1,058 cycles after it. The matcher's
unit testbench, run with and without the mutant at five, seven and eight
slots (20,000 window ends each), took at most 429, 706 and 883 cycles with
it and 404, 657 and 819 without, with no mismatch; at eight slots 306
window ends of the mutant's went over the 839-cycle bound and that run
failed.

So the ports change only in the cycle, inside a window end's processing,
at which a status image can first show a slot's new class, power or
activity. The specification leaves that cycle free within its 1,500
cycles, so no test of it can catch the mutant, and, as 99, it stays a
survivor. The matcher's unit testbench catches it at eight slots, on the
839 cycles that the specification derives for that size; the block has
five.

Release 1.4 draw
----------------

The whole sign-off of the 1.4 configuration caught 86.7% of its draw and
left eight alive: 0, 29, 99, 101, 104 and 106, which survived the earlier
draws under the same or another index, and two in the fine stage. The
twelve runs reach neither.

.. code-block:: text

   3   aci_slot_fine.sv:148: g_slot[1].u_slot.u_fine.arriving_sum[13] stuck at 1
   21  aci_slot_fine.sv:79: g_slot[4].u_slot.u_fine.distance[19] stuck at 0

Mutant 3 holds the sign of slot 1's sum ``re + im`` of an arriving
residual, so the outer pairs' test loses the quadrants turned by 45
degrees and keeps only the plain ones. Two residuals of one tone are
parallel or opposite, up to the noise, and the plain quadrants tell
opposite ones apart unless both lie within the noise of an axis. A tone
whose side rests on an outer pair then loses that symbol's vote and is
placed a symbol or more later. In review_beside_continual slot 0 places
the tone, which the mutant does not touch. Put into slot 1 with that
case's phase of 190 degrees, the tone's residuals in the placing symbol
read (258, -173) and (-43, 26), in opposite quadrants, and the run with
the mutant passed with no mismatch.

Mutant 21 holds bit 1 of slot 4's far right distance, so a far right pilot
2 or 3 carriers from x reads 0 or 1, and the outer pair's distance no
longer matches its entry. No run gives a channel five tones.

Each now has a review case (specification, Verification, review run of the
fine stage) in ``eco/cases_1_4``. review_outer_turned puts the tone of
review_beside_continual into slot 1 behind a stronger tone and turns its
phase to 223.85 degrees, so that in the placing symbol the residuals of
the continual pilot and the partner read (308, 1) and (-50, 0).
review_fifth_slot puts it into slot 4 behind four stronger tones beside
scattered pilot carriers. ``make eco4-survivors`` runs each case on the
release 1.4 tree and again with the mutant's bit held by a ``force`` from
the testbench (``held_turned_sum.sv``, ``held_far_distance.sv``), and
passes when the first run passes and the second fails. A run that ends
without its summary counts as no verdict, and the check fails.

.. code-block:: text

   review_outer_turned: passes on the design, fails with held_turned_sum (746 core mismatches)
   review_fifth_slot: passes on the design, fails with held_far_distance (2730 core mismatches)

Both held runs fail on the comparison with the model, and both tones are
still cancelled (28.3 dB with mutant 3), so the catch rests on the
model's timing of the vote, not on the cancellation. The phase of
review_outer_turned sits in a window about 0.3 degrees wide (223.7 to
224.0 for this noise draw). At 223 and 226 degrees the residuals lie in
opposite quadrants, and runs with the mutant passed with no mismatch. The check was seen
to fail with a hold file that holds nothing (the held run passes) and
with one that does not compile (no verdict).

The sign-off's mutant check runs only the twelve runs, so it still lists
3 and 21 as survivors.

Release 1.5 draw
----------------

The whole sign-off of the 1.5 configuration drew the same mutants as
1.4's and left the same eight alive: 0, 3, 21, 29, 99, 101, 104 and 106.
None lies in the guard's new logic. ``make eco5-survivors`` runs the
review cases of survivors 3 and 21 on the release 1.5 tree: each passes
on the design and fails with the bit held (746 and 2,730 model
mismatches, as on 1.4).
