Release 1.3 cases
=================

Each fault of release 1.2 that release 1.3 mends has a case that fails on
release 1.2 and passes on release 1.3, and each finding of the review of
the 1.3 rules (design review, R59 to R67) a case or a stated reason for
none. The sections below were written as the mends were made, on the
sources of each step, so a later step can change a figure of an earlier
one; the last two sections (clear margin, late cuts) hold the final state
of the fine stage and the late-cut run. The results of every run on the
final sources are in run record Release 1.3.

Fine stage beside one continual pilot (R26)
-------------------------------------------

Cause. A tone 0.9 carrier below the only continual pilot within 40
carriers, under scattered pilots Dx 12, Dy 4, leaks 3.8 dB below the noise
into the pilot across it. The fine stage still trusted that pilot. A
residual at the floor set the sign test, and a partner entry of one or two
noise samples passed the quiet test of one octave (noise alone passes it
with 0.14 at one sample and 0.09 at two), so its power pulled the
interpolation towards it. The three tones were placed 0.8 carrier off, on
the 1/(1 + g) alias, where the loop settles and the subtraction guard sees
no harm at the pilots.

Fix. The sign test counts only when both residuals of the symbol lie three
octaves above the floor, which bounds a wrong sign to e^-8 per test at any
leakage. A partner below three octaves (weak) sets near only for an
offset of at most 3/16 carrier. The quiet test and the placement itself are
unchanged. The specification derives both thresholds and the placement
bound, and its table now says that a tone within 3/4 carrier of a
continual pilot is cancelled when the partner gets 13 dB or more over the
noise, and tracked, not subtracted, when the partner is 3 dB or more under
it. The range between stays open (R26, partly fixed). In the update
engine one compare serves the L0 residual (step 1), the R0 residual (step
2) and the partner (step 7), with two new registers per slot. A trial
synthesis of the engine alone at the slow corner gave 8,790 cells and 759
registers against 8,690 and 757, met at 7.81 ns by its estimate.

The new review run, review_r26, on four channels (W = 4, noise 4 LSB per
component, tones of 300, 40 symbols), in the four-state simulator::

   1.2 sources: BENCH FAIL
     tone at 464.100 of channel 0 is not cancelled, but its residual rose by 2.8 dB
     slot 0 of the tone at 464.100 of channel 0 reads tracking 1 and cancelling 1, 1 and 0 expected
   new sources: BENCH PASS
     tone channel 0 at 464.100, tracked, not subtracted: slot 0 tracking 1, cancelling 0

.. list-table:: review_r26, increase over symbols 25 to 39 (40 for channel 3)
   :header-rows: 1

   * - Tone
     - 1.2 sources
     - New sources
   * - 464.1 (channel 0)
     - subtracted, +2.42 dB
     - tracked, 0.00 dB
   * - 1040.1 (channel 1)
     - subtracted, +1.71 dB
     - tracked, 0.00 dB
   * - 1520.1 (channel 2)
     - subtracted, +1.37 dB
     - tracked, 0.00 dB
   * - 2401.6 between continual pilots at 2401 and 2403 (channel 3)
     - cancelled 26.1 dB
     - cancelled 26.1 dB

All slots read back 0.80 carrier below their tones on both sources, so on
the new sources the tracked slots read back a position that is not the
tone's (stated in the interface description). The bench's data alternate
QPSK and 16-QAM, with 16-QAM levels of 100 and 300 and pilots of 422 rather
than 560, so the increases differ from the 2.7, 2.7 and 0.8 dB seen at the
ports.

The twelve runs pass on both sources with the same figures (cancellation
32.4, 32.2 and 26.4 dB, increase 0.0 dB). The fractions tone at 700.5 is
now outside the table (partner 11.7 dB over the noise) and is judged by
its increase alone; it still cancels by 33.4 dB. A drifting tone of
pilots_sparse reads +2.01 dB over its reaction time against +1.90, and a
tracking slot is placed 0.07 carrier from its tone against 0.19. In the
two-state simulator built here the twelve runs took 34.9 and 39.9 s on the
1.2 sources and 36.1 and 42.3 s on the new ones, back to back on the
shared machine (44.8 and 44.2 s earlier under more load). review_r26 alone
takes 13 to 16 s there, so it is a review run. The update engine's unit
testbench passes (24,278 updates, 0 mismatches). review_r47 passes on
both sources with the same figures. review_r48 and review_r49 fail on the
1.2 sources and on the new ones with identical lines (the open findings
R48 and R49).

Not run: sign-off, the layout change, equivalence, the cross-kit
comparison, netlist simulation, coverage and mutants, and the bench check
in sign-off's own build. The review runs and the unit testbench were run
by hand with the commands of the make targets, not through make. No case
covers the open range of R26 (partner 3 dB under to 13 dB over the noise,
or a tone 3/4 to 2 carriers from the pilot), where the stage's equations
give up to a fifth of placements in the alias range. The twelve runs
already exceed 40 s in this build on the 1.2 sources at times.

Release 1.3: start beyond the last carrier, and the guard's stop
----------------------------------------------------------------

Two faults of release 1.2 were mended in the RTL, the model, the
specification and the interface description. Every figure below comes from the testbench on those sources and on the release 1.2
sources with the new testbench and cases (release 1.2 RTL and model, new
``tb/`` and ``tests/cases/``). The twelve runs were run in Verilator
(built with ``--binary --timing`` like the bench check) and again in the
four-state simulator, the review runs in both, and the unit testbenches in
the four-state simulator.

Start beyond the last carrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a symbol start ``aci_input`` loaded ``cur_active`` with the inverse of
``at_last``, an equality with the last carrier, so a start beyond the last
carrier left the symbol open and the following carriers were taken as
members. They carried the noise weight and restarted the gap counter. The
reference model already made them error cells, but kept the symbol open
until the next start, which then counted as a cut of its own channel.
``cur_active`` now takes ``carrier_q < start_last``, the model closes the
symbol at its start, and the bench's member tracker (which times
``wait_gap``) drops the same equality. The protocol run gained two starts
of channel 0 at 4097 and 4117, four cells after each, and a NORMAL start
exactly G_MIN after the second.

.. code-block:: text

   release 1.2:  MISMATCH core ... out_weight: dut 197, model 0     (8 cells)
   new RTL, release 1.2 model:  out_weight: dut 181, model 197      (last symbol's kind)

.. list-table:: protocol run
   :header-rows: 1

   * - Sources
     - Result
     - Core edges
   * - release 1.2 sources, old protocol run
     - pass
     - 79,674
   * - release 1.2 sources, new protocol run
     - fail, 8 core mismatches
     - 86,843
   * - new sources
     - pass, 0 mismatches
     - 86,843

Guard after a tone step
~~~~~~~~~~~~~~~~~~~~~~~

The guard stopped a slot only at its second strike in a row, and an update
without a strike cleared the row. After a step of 0.3 carrier the error
turns by 135 degrees a symbol, and with the loop's pull a harmful symbol
alternated with a helpful one. The first harm can also lie below the
guard's margin. A strike now stops the subtraction at once, with the K - 1
count as before. In RTL this is one term of ``stopped``
(``aci_slot_update``), the row compare dropping out, so no register is
added and the two-cycle paths and their assertions are unchanged. A
one-symbol suspension was rejected by the KP 3 case itself, where the
update after the first strike found none and the symbol after it raised
the residual again.

Both cases have every carrier a pilot, so the bench now measures such a
channel at its pilots. They run 34 and 30 symbols and take 13 to 17 s each,
so they are review runs (``review_step_kp3``, ``review_step_kp1``). They
end before the restarted slot cancels the moved tone again. Past that point
the re-cancellation outweighs the harm over the bench's window, and the
release 1.2 result then passes.

.. code-block:: text

   release 1.2: reaction channel 2 tone at 3419.300: harm after the reaction time in symbols 19 (+1.341 dB) 20 (+2.530 dB)
   release 1.2: CHECK FAILED: tone at 3419.300 of channel 2: subtraction raised the interference by 0.321 dB after its reaction time
   release 1.2: CHECK FAILED: tone at 3246.800 of channel 2: subtraction raised the interference by 0.693 dB after its reaction time

.. list-table:: Runs of the guard (Verilator and four-state simulator agree)
   :header-rows: 1

   * - Run
     - Release 1.2
     - New sources
   * - review_step_kp3 (KP 3, KF 4)
     - fail, +0.32 dB after the reaction time (reaction +3.09 dB)
     - pass, 0.00 dB (reaction +3.30 dB)
   * - review_step_kp1 (KP 1, KF 5)
     - fail, +0.69 dB (reaction +2.81 dB)
     - pass, 0.00 dB (reaction +2.81 dB)
   * - review_r47
     - pass, increase -8.71 and -8.72 dB, 9.4 and 8.7 dB down
     - pass, increase -8.47 and -8.50 dB, 9.1 and 8.5 dB down
   * - review_r47 at KP 4 (copy, not committed)
     - pass, -5.1 and -4.9 dB, stops of 4 symbols (cases record of 1.2)
     - pass, -4.26 and -4.28 dB, stops of up to 10 symbols
   * - review_r48
     - fail (listed): 0.0 dB after the return, not cancelling at the end
     - fail, the same checks
   * - review_r49
     - fail (listed): weak slot restarts at symbol 80; weak tone 15.5 dB
       down over symbols 69 to 75, reaction +7.18 dB
     - fail: the same restart, and the weak tone 6.8 dB down (under
       15 dB), reaction +0.28 dB
   * - update engine unit testbench
     - its own reading: pass. New reading: fail, 80 of 506 directed
       checks, 832 mismatches
     - pass, 0 of 506, 0 mismatches, 631 stops, 334 resumes

review_r49 now also fails its 15 dB check. The weak slot strikes once at
symbol 68 on a beat of the stronger tone's leakage and stops for three of
the seven symbols measured. Strike bits alone cannot tell that strike from
the first strike of the KP 1 step, which must stop the next symbol, so no
rule on the row meets both. A test on the size of D (a strike that adds
more than a fraction of the leakage power stops at once) would, but it
needs a second sum in the update engine and was not tried.

Twelve runs
~~~~~~~~~~~

All twelve pass on the new sources in Verilator and in the four-state
simulator, with the same figures in both. The FIGURE lines are unchanged
(cancellation 32.4, 32.2 and 26.4 dB, increase 0.0). These tone figures
moved:

.. list-table::
   :header-rows: 1

   * - Run, tone
     - Release 1.2
     - New sources
   * - tracking, pair at 1499.60 and 1500.77 (beside another tone)
     - -1.66 dB
     - -0.83 dB (one strike stops it for three symbols)
   * - pilots_sparse, 3665.60
     - -0.09 dB
     - 0.00 dB
   * - reaction, fractions 888.30
     - +4.37 dB
     - +3.06 dB
   * - reaction, pilots_sparse 1266.40 and 3246.65
     - +1.90 and +11.45 dB
     - +0.05 and +10.83 dB
   * - reaction, tracking 2200.40, 2211.70 and 3601.50
     - +5.78, +5.73 and +126.71 dB
     - +4.76, +4.71 and +125.28 dB

.. list-table:: Twelve runs in Verilator, run alone one after another (shared, loaded machine)
   :header-rows: 1

   * - Sources
     - Sum of run times
   * - release 1.2
     - 44.4 s and 45.0 s
   * - new sources
     - 44.7 s and 43.1 s

The twelve runs already exceed 40 s on release 1.2, so the step cases went
to the review runs. The protocol run grew by 7,169 cycles (about 0.3 s).

Not run or left open: synthesis, layout, timing and equivalence of the
changed RTL (the new ``cur_active`` compare is a 13-bit magnitude compare
where an equality stood); the sign-off bench check itself (Verilator was
run directly); the loop-equation figures of the specification that rest
on the old stop (restarts by an equal-power neighbour in 2 of 60
placements, and the 27% and 8% by a stronger neighbour) were not computed
again. The design review's rows on the guard still describe the stop at
the second strike.

A late cut's rotation missed by the channel's next symbol
---------------------------------------------------------

A NORMAL symbol cut long after its last cell starts its slot update only at
the cut. The end event comes with the cutting start cell (edge c + 1), the
correlator's snapshot 14 cycles later, and the loop job writes the context
at edge c + 43, or at c + 123 behind the jobs of three other channels. The
kernel takes the position at edge s + 2 and the amplitude at edge s + 5 of
the next symbol's start s. Release 1.2 counted the gap only from the last
member cell, so a whole symbol that started as G_MIN from that cell ended,
up to 38 cycles after the cut, subtracted with the amplitude from before the
rotation.

The mend adds G_CUT = 256 cycles from the cutting start to the channel's
next start. At the cut of a NORMAL or BROKEN symbol, the channel's gap
counter in the input unit is set back to G_MIN - G_CUT (1,280) unless it is
lower, so a start within G_CUT of the cut is early: passed through, with the
early flag. The specification derives G_CUT from the update's worst case
and the kernel's take of the context, and keeps it on the update's budget of
250 cycles. The reference model follows the rule. The input unit alone,
synthesized for area on the slow IHP library, went from 1,758 to 1,784
cells (40,050 to 40,228 um2), with no register added.

The review run review_late_cut sends the fault's case: channels 0 and 1,
every carrier a pilot, ``LAST_CARRIER`` 0, ``WINDOW`` 0x1111, one tone of
amplitude 250 each, 20 symbols until channel 0's slot cancels, then for each
lead d a symbol of channel 0 with carriers 0 to 1 + (d mod 7), a start of
channel 3 at carrier 7 at e0 + 1,536 - d and a whole symbol of channel 0 at
e0 + 1,536. The leads are 1,528, 257 and 256, then 255, 128 and 40 down to 1.
The protocol run gains one such cut on channel 1 (lead 20) with a check of
its early flag.

.. list-table:: review_late_cut and protocol, before and after
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Release 1.2 (its RTL and model, new bench)
     - This change
   * - review_late_cut
     - BENCH FAIL: 2,470 core mismatches (38 whole symbols of 65 cells,
       leads 1 to 38), early flag of channel 0 clear (``STATUS`` 020f)
     - BENCH PASS: 0 of 490,438 core edges, slot of channel 0 at 2052.4062
       cancelling before and after the leads of 256 and more
   * - review_late_cut, release 1.2 RTL with the new model
     - BENCH FAIL: 2,730 core mismatches (leads 1 to 40, 128, 255), 1 ring
       mismatch (``STATUS``)
     - as above
   * - protocol
     - BENCH FAIL: early flags 1001 (``STATUS`` 27c7), 0 core mismatches
     - BENCH PASS, 68,098 cells sent (63,994 before), ``increase_db`` 0.0

The first mismatch on release 1.2 reads::

   MISMATCH core at 1726643.394 ns, core_clk edge 221025 (compared cycle 220824):
     out_cell_re: dut 228, model 230
     out_cell_im: dut -430, model -426
     model carrier 2020 channel 0

The twelve runs pass on the change in the bench check's simulator and in
the four-state simulator. Apart from protocol, their logs match release
1.2's line for line, so no figure of theirs changed. They took 34.3 s
together in the bench check's simulator, one run at a time, against 36.2 s
for release 1.2 on the same machine (44.1 s in a first measurement that ran
beside a build). review_late_cut takes about 9 s there and 11 to 16 s in
the four-state simulator, which is why it is a review run. review_r47
passes, and review_r48 and review_r49 fail on the change exactly as on
release 1.2, where they are listed. The frame counter's unit testbench
passes on the changed input unit (4,386 ends, 0 mismatches).

Not run: the update engine's and the matcher's unit testbenches (their
modules are unchanged), synthesis of the whole block, layout, equivalence,
timing and sign-off. The update's timing was checked in a scratch harness
of the update engine (not in the repository): ends of channels 2, 3, 0 and
1 in consecutive cycles wrote channel 2's context 42 cycles and channel 3's
122 cycles after their end events, as the specification derives. The
38-cycle edge of the fault on release 1.2 matches the single job's 42
cycles and the kernel's take of the amplitude at edge s + 5.

Fine stage clear margin and restarted slots
-------------------------------------------

Cause
~~~~~

The fine stage's sign test and weak test compared pilot powers with
``2 noise + 48``, described as three octaves above the noise. The floor
averages LOG over pilot bins of c samples, and the mean log of a gamma
variable of order c lies ``(ln c - psi(c)) / ln 2`` octave below the log
of its mean. A bit-exact evaluation of the locator's steps on Gaussian
noise of 4 LSB per component put ``2 noise`` 14, 8, 6, 4 and 2 steps of
Q5.4 below 16 log2 N at c = 1, 2, 4, 8 and 16, so the margin stood only
2.1 to 2.9 octaves above N. At c = 1 (Dx 12, Dy 4, W 4) noise alone
passed the gate in 1.3 x 10^-2 of tests, against the e^-8 stated, and a
partner 3.8 dB under the noise was not weak in 4.2% of placements.

A slot restarted by the subtraction guard (near 1 in the fine stage)
ended a pass with any placement that was not quiet. A weak or unsure
placement then set near 0, and the slot tracked with near 0 until the
locator released it.

Fix
~~~

The clear margin is 64 in the model and in the update engine
(``floor_clear``), one constant for both tests, which puts it at least
8.7 N in any window. A restarted slot ends a pass only with a placement
that sets near (first by a change of ``skip``, in the final sources
through ``quiet``, run record Release 1.3). No register was added. The unit
testbench gained four directed checks per channel (a restarted slot whose
placement sets no near keeps X, pass and tracking, and keeps near 1), and
the bench takes a tone beside a continual pilot as cancelled from a
partner 15 dB over the noise instead of 13 dB, as the specification's
table now does.

.. code-block:: text

   1.3 before: DIRECTED placement, channel 0, restarted slot, confirmed first pass without near: tracking 1 pass 0 near 0 ..., expected tracking 0 pass 0 near 1
   1.3 before: UPDATE UNIT FAIL seed 1: ... 16 of 526 directed checks failed
   new:        UPDATE UNIT PASS seed 1: 24291 updates, 0 mismatches, ... 0 of 526 directed checks failed
   new:        tone channel 0 at 1266.4000: slot 0 at 1266.4062, position error 0.0062 carrier      (review_r48)
   new:        cancellation channel 0 tone at 1266.400, cancelled: symbols 80 to 89, 34.6 dB before, 4.5 dB after, 30.1 dB down

Results
~~~~~~~

Four-state simulator, one run at a time per tree, two trees at once.
"Before" is the 1.3 sources before this change, "Skip only" keeps the
margin at 48, and "New" is the committed sources, whose bench takes the
15 dB row.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - Skip only
     - New
   * - twelve runs
     - pass
     - pass, same figures
     - pass, FIGURE lines unchanged (32.4, 32.2, 26.4 dB, increase 0.0)
   * - pilots_sparse, tone 1266.40 (drifts from symbol 23)
     - placed 1266.34, cancelling from symbol 23, reaction +0.39 dB
     - the same
     - placed 1265.44 on the mirror side, tracked, not subtracted, 0.00 dB
   * - fractions, tone 3411.40 beside another tone
     - -0.01 dB
     - -0.01 dB
     - 0.00 dB
   * - review_r26, review_r47, review_late_cut, review_step_kp1, review_step_kp3
     - pass
     - pass, same figures
     - pass, same figures
   * - review_r48
     - fail: placed 2.04 carriers off, 0.0 dB, tracking 1, cancelling 0
     - pass, 30.1 dB
     - pass, 30.1 dB, increase -3.0 dB
   * - review_r49
     - fail (listed)
     - fail, same lines
     - fail, same lines
   * - update engine unit testbench (new checks)
     - fail, 16 of 526
     - not run
     - pass, 0 of 526
   * - the same on the release 1.2 sources
     - fail, 96 of 526 (16 of them the new checks)
     -
     -

The pilots_sparse tone at 1266.40 lost its vote. Its far pilot, 18
carriers away, gets leakage about 3 N, which passed the old gate but not
the new one, and the scores alone picked the wrong side. The tone is now
tracked and not subtracted, which the bench accepts because it drifts.
With the bench at 15 dB, three tones left the table (fractions 2013.45,
still cancelled by 35.5 dB, and pilots_sparse 3246.65 and 3665.60, judged
by their increase, 0.00 dB).

Not run
~~~~~~~

Synthesis, layout, equivalence, sign-off, netlist simulation, coverage
and mutants, and the bench in the two-state simulator. The review runs and
the unit testbench were run by hand with the commands of the make targets.
No case has a PP1 tone within 3/16 carrier of a pilot or between 3/16 and
0.26 carrier, and the bench still takes every Dx 3 tone as cancelled.
The probabilities come from a Monte Carlo evaluation of the written
formulas, not from the RTL.

Late cuts, own-channel cuts and the guard's row (release 1.3)
-------------------------------------------------------------

review_late_cut now runs four channels with a tone each and cuts channel 3
as well as channel 0 at the leads 1,528, 257, 256 and 255. A start at
c + 256 is only possible when the cut symbol's last member cell lies 1,280
or more cycles before the cut, and then no other symbol can have ended in
between, so the update sequencers are idle and the context is written 42
edges after the end event. The queue of the review's finding (channel 3
cut behind ends of channels 2, 0 and 1 in the three cycles before) is
therefore sent as its own part: a probe in a copy of the bench saw the
contexts written 39, 66, 93 and 120 edges after channel 3's cut, so the
fourth write waits behind three jobs as the bound of 122 allows, and
channel 3's start at c + 256 is early by G_MIN, not by G_CUT. The run also
sends own-channel cuts of an open PASS symbol (carriers 5 to 100) and of an
open NORMAL one long after their last cells. The RTL and the model both
make such a start early whatever the counter reads, and the start cell
clears the counter, and the run compares them cell for cell.

.. list-table:: review_late_cut
   :header-rows: 1

   * - Sources
     - Result
   * - release 1.2 RTL, new bench and model
     - BENCH FAIL, 2,075 core mismatches, early flag of channel 0 not set
   * - release 1.3 sources, G_CUT 256
     - BENCH PASS, 716,937 edges compared, 0 mismatches
   * - copies with G_CUT 64, 42, 41, 40, 39 (RTL, model, bench)
     - BENCH PASS
   * - copies with G_CUT 38, 36, 30, 16
     - BENCH FAIL (mismatches from the whole symbol after the cut)

The run sees a G_CUT of 38 or less, so it reaches the latest write that a
G_CUT-limited start can meet. It cannot see a G_CUT between 39 and 256,
and no legal traffic can: the 122-cycle queue only follows a cut symbol
that began within about 110 cycles of the cut, where G_MIN rules. The
specification's derivation (Minimum gap) now says so.

The guard's row is the 3-bit vote field and the RTL compares the stored row
with K - 1 under the KP of each update, so a row that a KP change leaves at
the new K or above wraps from 7 to 0 and restarts at the K-th strike after
the wrap. The model counted the row in an integer and would never have
restarted there. It now wraps at 8, as does the update engine's unit
testbench. No run changes KP in the middle of a row, so this is untested
on the whole bench.

All twelve runs pass on the changed sources in the four-state simulator
(workload, pilots_sparse, pilots_dense, fractions, window_ends, protocol,
core_reset, ring_reset, both_resets, ring, tracking, random with seed 1).
The update engine's unit testbench passes (24,303 updates, 0 mismatches,
0 of 506 directed checks failed). review_r49 still fails as listed: the
weak tone reads 6.8 dB against 15, its slot restarts once and is not
cancelling at the end, with 0 core mismatches. The other review runs and
the Verilator runs were not repeated.
