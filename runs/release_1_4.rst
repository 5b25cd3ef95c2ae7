Release 1.4
===========

Release 1.4 mends three faults that release 1.3 showed at its ports. It
is a functional change on the routed 1.3 layout, built by the change
flow's template with a fourth instance: ``eco/patches_1_4`` holds the RTL
(``01``), the model, testbench and cases (``02``) and the constraints
(``03``), applied after the patches of 1.1 to 1.3. Releases 1.0 to 1.3
rebuild from this tree with their recorded final DEF and filled GDS
(``make release-layouts``, ``runs/release_layouts.txt``, where 1.3 now
has its row).

Faults and mends
----------------

Each rule that changes is derived in the specification, followed by the
reference model and then built. The cases are in run record Release 1.4
cases.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Fault (design review)
     - Cause
     - Mend
     - Case, release 1.3 against 1.4
   * - A tone just beyond a continual pilot, as seen from its slot, not
       subtracted (R26, R69)
     - The sign test paired only C_L0 and C_R0; with the far one in the
       noise no vote formed, and near needed a vote or an offset of at
       most 12.
     - The outer pairs (C_L1, C_L0) and (C_R0, C_R1) also vote, counting
       only residuals that point apart, once L0 and R0 hold two samples,
       and a vote of an outer pair names the side.
     - review_beside_continual: tracked, 0.0 dB against 27.6 dB
   * - A partner near the clear margin placing a tone beyond the loop's
       range, its first subtraction raising the interference (R26)
     - near after a sure side rested on the vote and the clear margin
       alone.
     - near also needs the offset within the reach ``R[grade]`` that b's
       clearance and samples allow.
     - review_r26_margin: +2.13 dB in symbol 17 against no harmful
       symbol
   * - The guard's stop at a single strike from a neighbour's beat (R49)
     - Every strike stopped the subtraction for K - 1 symbols.
     - A strike stops at once only when large (``D < -2^msb(P)``), after
       another strike, or while stopped.
     - review_beat: 6.7 and 6.2 dB against 15.3 and 15.2 dB; review_r49's
       weak tone 6.8 against 15.5 dB

The merged sources add 50 registers to the slots for the outer tests
(ten a slot), 30 for the guard's size test (six a slot) and, after the
layout work below, 170 for the reach and the clear tests (34 a slot:
the reach's grade and limit, the floor taken at the start and the
residual power taken a step ahead), 250 in all. The twelve runs, the
unit testbenches and nine of the ten review runs pass on them (review_r49
fails on its restart, listed). The specification's review of the three
rules gave R68 to R77 (run record Release 1.4 cases).

Change flow
-----------

The first layout of the change, with release 1.3's two-cycle paths,
read -3.90 ns (TNS -52.9 ns) in the flow's final report. Its worst ends
were ``quiet`` and ``near_new``, from ``right`` through the reach's table
and compare, which the fine stage loads at its step 10 from registers
that settle at step 6. The fine stage now takes the reach's grade at
step 8 and its limit at step 9 into registers, and loads that settle
two or more edges before their destination gained two-cycle paths in the
functional mode, each under an assertion of the engine that was seen to
fail on a bad input (specification, Two-cycle paths of the update
engine). The change's placement and routed repair had read neither the
channel's two-cycle path into ``sure`` and ``near_new`` nor the new ones,
so the placement's repair took its target for out of reach and stopped
early; from release 1.4 they read them.

Three more rounds followed the layouts' worst paths. The noise floor of
the clear tests is now taken at the start and each residual's power a
step ahead, so that the clear compares start from registers, and the
partner's clear test has its own compare; ``quiet`` compares with the
floor taken at the start. A first version also took L1's power at the
start, before the held powers settle: the update engine's unit
testbench passed it, but the bench's fractions and tracking runs and
review_r26_margin failed on a slot's read-back position (``dut 1
3450a4af, expected 1 3450a4b1``), so L1's power is read at step 0
directly and only the three after it are taken a step ahead. One round also derived ``skip`` from
``near_new``, which changed the cone of every context register (10,171
cells created, against 7,712), and was taken back before routing, as in
release 1.3.

.. list-table:: The change's layouts, flow's final report at the slow corner
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - first, release 1.3's exceptions
     - -3.904
     - -52.9
     - +0.049
   * - reach in registers
     - -7.55 routed, stopped
     -
     -
   * - channel, right, outer and entries' powers into the fine stage's
       loads as two-cycle paths
     - -2.683
     - -88.0
     - +0.030
   * - the layout steps read them and those of ``sure`` and ``near_new``,
       position, noise and write-back
     - -1.255
     - -26.5
     - +0.044
   * - floor and residual power in registers, entries and row two-cycle
     - -0.564
     - -5.2
     - +0.034
   * - ``quiet`` from the floor, ``right`` into ``partner_weak`` and the
       floor into ``grade`` two-cycle
     - +0.021
     - 0.0
     - +0.035
   * - L1's power read at step 0 (final)
     - +0.016
     - 0.0
     - +0.034

The final layout:

.. code-block:: text

   eco: 250 registers added, 0 removed, 120 changed; 7544 cells copied, 0 nets reused, 870 ends rewired
   eco: 7794 cells created, 250 of them flops, 0 registers to remove
   eco: 4219 cells without loads removed
   eco: 8373 new cells after repair (6934 of the edit's 8083 kept), 144608 held, moved 120.5 um on average and 1103.8 um at most
   routed repair: setup -0.293 ns after routing, kept after its first round
   repair stage: 105 cells added, resized or moved, no clock gate buffered
   final report: setup +0.016 ns, hold +0.034 ns, no slew, capacitance or fanout miss

Placed utilization is 71.19% and the centre band 71.41% full, over the
floorplan check's 70% (70.39% and 69.97% in 1.3): the change copies the
cones of its 120 changed and 250 new registers and keeps the old cells
that other registers still use. Six new flops whose gated clock had no
leaf with room were hung on the nearest leaf net; no clock net exceeds
the fanout limit.

Sign-off
--------

The whole sign-off of the final layout ran in the working tree with the
sources and configuration of commit 0d5d3b9, ``signoff run
signoff/pyrite_aci_eco4.toml --record -j 4``, from 14:28 to 15:31 UTC,
with the project's checks and a clean-clone run of the test command
beside it, and wrote this configuration's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed    setup +0.042 ns (func, slow), hold +0.060 ns (func, fast), shift +0.413 ns
   PASS  frozen       6 of 6 items passed      4,219 cells removed, 8,332 added, 64 resized, 26 moved
   PASS  clocks       16 of 16 items passed    register skew 0.505 ns, clock slew 140 ps
   PASS  bench        16 of 16 items passed    28.8 s of simulation, increase 0.0 dB, cancellation 26.8 to 32.4 dB
   PASS  mutants      2 of 2 items passed      86.7% killed; survivors 0, 3, 21, 29, 99, 101, 104, 106
   PASS  drc          3 of 3 items passed      0 violations (the kit's extra rules not run)
   PASS  lvs, equiv, rtl, gatesim, coverage, electrical, power (58.9 mW), ir (0.032%), routing, and the rest
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pyrite_aci_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

Two survivors of this draw are new to the change. Survivor 3 holds slot
1's sum bit of an arriving residual at 1, so ``apart`` loses its test
turned by 45 degrees and an outer pair can miss a vote. Survivor 21 is
1.3's survivor 6 under another index (slot 4's far right entry's distance
bit). The twelve runs reach neither. Each is now caught by a review case
of its own, run by ``make eco4-survivors`` on the design and with the bit
held (run record Mutant survivors, section Release 1.4 draw). The other
six survived the earlier draws.

The project's checks on the layout (``make eco4-checks``), beside the
sign-off:

.. code-block:: text

   == eco4-flow-reports passed        setup +0.016 ns, hold +0.034 ns, no listed row needed
   == eco4-flow-check FAILED          placed utilization 71.19%, band 71.41%, over 70.0% (listed)
   == eco4-scan-sim passed
   == eco4-equiv passed               EQUIVALENT
   == eco4-reset-sim passed
   == eco4-cross-kit passed           253,700 cycles, 0 mismatches
   == eco4-cross-kit-reach passed     vote outer_left 1, outer_right 1; near refused 1; strike small 1, large 4
   == eco4-port-record passed
   == eco4-views passed
   == eco4-integration-figures passed register skew 0.502 ns slow
   9 passed, 1 failed

The unit testbenches on the final 1.4 tree pass (update engine with 670
directed checks, frame counter, matcher at three to eight slots), and the
review runs give 9 passed, 1 failed (review_r49, listed).

The test command (``.ci/run``) passed in a clean clone of commit 2e62d95
with an empty ``HOME``: 35 steps, 3,736 s. Its 1.4 layout has the same
final DEF as the working tree's (SHA-256 ``2338210b...``) and its 1.3
layout that of 1.3's sign-off (``0b210e3f...``).

The CI run of commit 99c78cd then failed after 3,546 s, 32 steps passed
and 3 failed: the 1.4 change's final report could not write its netlist.

.. code-block:: text

   [ERROR ORD-2100] cannot write .../build/eco4/flow/results/ihp-sg13g2/pyrite_aci/eco/6_final.v: No space left on device (os error 28)
   == eco4-flow FAILED, 169 s

A clean run leaves about 21 GB under ``build/``. The disk that it shared
with the working build then had 19 GB free, because three earlier
clean-clone builds (54 GB) were still kept beside it. They were removed,
and ``.ci/run`` now prints the free space and stops at once, as a failed
run, with less than 23 GB free under ``build/`` (seen to stop with the
limit set above the free space, and to pass below it). The test command
then passed in a clean clone of commit b541580, with ``HOME`` an empty
folder: 35 steps, 3,892 s, the same 1.4 and 1.3 final DEF digests.

The kit's extra DRC rules (``signoff run signoff/pyrite_aci_eco4_decks.toml
--only drc -j 4``) were started at 15:24 UTC beside the whole sign-off's
last checks and then the release bars. With both running, memory in use
reached 44 of 47 GB, and at 16:01 the kernel ended the decks run's
sign-off process (its score had been raised so that it, and not the
release bars, would go first); its four rule processes were then ended
by hand. It gave no result, so the extra rules were not run on the 1.4
GDS then. A second run, from 18:31 to 20:08 UTC the same day, beside
the test command, review runs and the builds of a clean-clone ``make
signoff`` but no whole sign-off, passed with no marker
in any part (run record Extra and density DRC rules, section Release
1.4).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5770 s

Release bars
------------

The release bars (``signoff run signoff/pyrite_aci_eco4.toml --release
-j 4``) take the rows that the whole sign-off wrote, committed at
f614228. A first run, from 15:33 UTC beside the decks run, lost its
density DRC item when that item's rule process was ended together with
the decks run's orphaned rule processes, which the command that ended
them also matched; it read ERROR on drc after 48 minutes and was stopped
at 16:27. The bars then ran again alone from 16:27:

.. code-block:: text

   SIGNOFF PASS pyrite_aci_eco4: 31 passed; not applicable: rebuilt, levels, faults

The release bars passed from 16:27 to 17:28 UTC.


review_beat over nine draws
---------------------------

review_beat passes in its own noise draw (seed 1). ``make beat-draws``
runs it with seeds 1 to 9 on the 1.3 and 1.4 trees and reads each weak
tone's cancellation over symbols 69 to 75 and its slot's flags at the end
(``build/beat_draws/summary.txt``). Only seed 1 passes, on 1.4.

.. list-table:: Weak tones of review_beat, 18 in nine draws
   :header-rows: 1
   :widths: 46 27 27

   * - Outcome
     - Release 1.3
     - Release 1.4
   * - 15 dB or more
     - 4 (15.2 to 15.8 dB)
     - 7 (15.0 to 15.8 dB)
   * - 13 to 15 dB
     - 2 (13.7, 14.7 dB)
     - 8 (13.3 to 14.9 dB)
   * - 5 to 10 dB
     - 9 (5.3 to 9.7 dB)
     - none
   * - 3.4 dB, tracked and not subtracted
     - 3 (channel 0, seeds 3, 4, 8)
     - 3 (the same)

Seed 1's two on 1.3 are the stops after a single beat strike (run
record Release 1.4 cases); the other seven of that row were not traced.
On 1.4 no weak tone lies between 5 and 13 dB. What is left is the cap of
section Verification of the specification: the stronger
tone's leakage beyond the weak slot's window, 23 carriers away, holds the
weak tone to about 15.5 dB, so the 15 dB of the pass condition rests on
the noise draw (R72, open). In seeds 4 and 8 of the last row, channel 0's weak tone (Dx 3, 0.45
carrier from the pilot carrier 2283) is placed within 0.003 carrier by
symbol 40, and its vote and near stay 0 to the end (seed 4, read from the
slot's write-back in a run with prints), so it is tracked and passes
unchanged. That is the fine stage's outcome for a Dx 3 tone whose scores
the noise leaves undecided (specification, Settling and cancellation),
with the stronger tone's leakage added to the noise. In seed 3 the slot
ends 0.79 carrier below the tone, not cancelling; that draw was not
traced further. None of the three raises the interference.

Review cases added after the sign-off
-------------------------------------

``eco/cases_1_4`` holds review cases that the sign-off's runs do not
read: review_outer_turned and review_fifth_slot for mutants 3 and 21 (run
record Mutant survivors, section Release 1.4 draw) and
review_step_kp3_weak for R71, review_step_kp3 with channel 2's tone at 60
in place of 380. ``make eco4-review-cases`` runs them on the 1.4 tree:

.. code-block:: text

   review_fifth_slot: pass, 40 s
   review_outer_turned: pass, 33 s
   review_step_kp3_weak: pass, 20 s
   review cases: 3 run, 0 failed

The weak tone's slot subtracts up to the step and raises the residual in
the two symbols of the reaction time (+3.29 dB from symbol 17), then
stops. Copies of the case at phases 0 to 330 degrees in steps of 30 all
passed, from +3.06 to +3.36 dB over those two symbols. The target was
seen to fail on a case file it could not read and on a folder without
cases. Neither the RTL nor the layout changes, so the sign-off's figures
stand.

make signoff in a clean clone
-----------------------------

``make signoff`` ran from 19:37 to 23:04 UTC (206 minutes) in the clean
clone that had just passed the test command at commit b541580, after a
fast-forward to commit 26425d8. The commits between them add review
cases, a make target and records and change no input of a layout step,
so make kept the layouts that the clone's test command had built and ran
the rest: the density fills of 1.0 to 1.3, the comparison of their
layouts with ``runs/release_layouts.txt``, the 1.4 unit testbenches and
review runs, the whole sign-off, the project checks and the release
bars. The lock item is not applicable in the clone, which has no locked
copy to compare with; the working tree's runs compared it and passed.

.. code-block:: text

   SIGNOFF PASS pyrite_aci_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults   (whole, 4,166 s)
   PASS  record       20 of 20 items passed   (setup +0.042 ns, hold +0.060 ns, 58.9 mW, as the committed rows)
   SIGNOFF PASS pyrite_aci_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults   (release bars, 3,569 s)
   33 passed, 2 failed

The two failed steps are the listed ones: ``eco4-review-runs`` (review_r49
fails on its restart, the other nine review runs pass) and
``eco4-flow-check`` (placed utilization 71.19%). ``eco4-survivors``
passed; ``eco4-review-cases`` came after that commit and was run in the
working tree (section Review cases added after the sign-off).
