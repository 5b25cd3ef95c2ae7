Release 1.3
===========

Release 1.3 mends four faults that release 1.2 showed at its ports. It is
a functional change on the routed 1.2 layout, built by the change flow's
template with a third instance: ``eco/patches_1_3`` holds the RTL
(``01``), the model, testbench and cases (``02``) and the constraints
(``03``), applied after the patches of 1.1 and 1.2. Releases 1.0, 1.1 and
1.2 rebuild from this tree with the final DEF and filled GDS of their
release runs (``make release-layouts``, ``runs/release_layouts.txt``).

Faults and mends
----------------

Each rule that changes is derived in the specification, followed by the
reference model and then built. The cases are in run record Release 1.3
cases.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Fault (design review)
     - Cause
     - Mend
     - Case, release 1.2 against 1.3
   * - A tone beside a single continual pilot placed on the 1/(1 + g)
       alias and subtracted there (R26, R59, R60)
     - The fine stage trusted pilots at the noise floor: a residual at
       the floor set the sign test, and a partner of one or two noise
       samples passed the quiet test.
     - The sign test counts only residuals four octaves above the floor
       (3.1 to 3.9 above the noise power), a partner below that sets near
       only for an offset of at most 3/16 carrier, and a restarted slot
       ends a pass only with a placement that sets near.
     - review_r26: +2.42, +1.71, +1.37 dB against tracked, not
       subtracted, 0.00 dB; the tone between two continual pilots 26.1 dB
       on both; review_r48 now passes (30.1 dB)
   * - Cells after a start beyond the last carrier taken as members (R57)
     - ``cur_active`` took the inverse of an equality with the last
       carrier.
     - It takes "start carrier below the last carrier". Such a start is
       a PASS symbol of one cell.
     - protocol: 8 mismatches (``out_weight`` 197 for 0) against a pass
   * - A late cut's rotation missed by the channel's next symbol (R56,
       R66, R67)
     - The cut's slot update starts at the cut, and the gap counted only
       from the last member cell.
     - G_CUT = 256 cycles from the start that cuts a NORMAL or BROKEN
       symbol to the channel's next start, by loading the gap counter at
       the cut.
     - review_late_cut: 2,075 mismatches and no early flag against 0 of
       716,937 edges; protocol: early flags wrong against a pass
   * - The guard stopping after the reaction time (R58)
     - Only the second strike in a row stopped the subtraction, and an
       update without a strike cleared the row.
     - Every strike stops the subtraction.
     - review_step_kp3 and review_step_kp1: +0.32 and +0.69 dB after the
       reaction time against 0.00 dB

The mends add two registers to each slot's update engine (the sign test's
clear flag and the partner's weak flag) and none elsewhere. Their price in
function: a single strike from a beat now stops a slot for K - 1 symbols
(review_r49's weak slot reads 6.8 dB over its measured symbols, listed),
a drifting tone of pilots_sparse whose far pilot gets leakage of about 3
times the noise lost its vote and is tracked, not subtracted, and four
tones of the bench left the table of Settling and cancellation and are
judged by their increase alone (fractions 2013.45 and 700.5, still
cancelled by 35.5 and 33.4 dB, and pilots_sparse 3246.65 and 3665.60).

The revised specification was reviewed from the requirements and the
plan alone, by working cases through the four changed rules. Its nine
findings are R59 to R67 of the design review: the clear margin and the
restarted slot were changed as above, the rest mended in the text or
listed.

Change flow
-----------

The change's first layout, with the exceptions of release 1.2, read
-0.146 ns in the flow's final report. Its worst ends were slot 2's
``a_im`` from ``channel`` and ``a_re`` from a context's position, both
loads of the loop's step 11 through the position step's limits, on cells
of the 1.2 change whose wires were routed again. ``a_im``, ``flip`` and
``x_work`` load from the channel's context only at the steps at which
``a_re`` does, and a context's position and place hold during a job
unless the locator writes them, which aborts it. Both kinds got two
cycles in the functional mode (``eco/patches_1_3/03_two_cycle_paths_sdc.patch``,
specification section Two-cycle paths of the update engine), under the
existing assertions and one new one, which fired 24,289 times when the
update engine's unit testbench moved the running channel's position at
the loop's step 9. With them the same layout read -0.043 ns, on a clock
gate's enable that the repair stage's own reading had met; the repair
stage of 1.3 therefore aims at +0.06 ns (0.02 ns in 1.2).

The review's mend of restarted slots first changed ``skip``, which gates
the fine stage's write-back into every context. Every context register of
the five slots then read as changed (1,065 registers, 6,665 cells copied,
3,000 removed), and the layout read -0.008 ns in the final report but
70.48% of placed utilization and a centre band 70.18% full, over the 70%
of the floorplan check. The same rule is now built through ``quiet``,
which the engine reads after its step 10 only through ``skip``: at step
10 a restarted slot whose placement sets no near marks ``quiet``, and
``skip`` keeps its release 1.2 form. The model, unchanged, and the RTL
agree on every run. The final 1.3 layout:

.. code-block:: text

   eco: 10 registers added, 0 removed, 150 changed; 4597 cells copied, 0 nets reused, 180 ends rewired
   eco: 4607 cells created, 10 of them flops, 0 registers to remove
   eco: 1473 cells without loads removed
   eco: eco3_clock_leaf_1 to 5, each a copy of a gated leaf, clock the new flops (2 a slot)
   eco: 5380 new cells after repair (3648 of the edit's 4622 kept), 143444 held, moved 141.0 um on average and 518.4 um at most
   routed repair: setup -0.344 ns after routing, -0.303 ns after its last kept round with the fill's load
   repair stage: 11 reset buffers sized up, 237 instances resized, no clock gate buffered
   final report: setup -0.010 ns (one end, slot 2's outer), hold +0.064 ns

.. list-table:: Setup in the flow's final report
   :header-rows: 1

   * - Layout
     - Worst setup (ns)
     - Total (ns)
   * - first 1.3 layout, 1.2's exceptions, repair margin 0.02
     - -0.146
     - -1.03
   * - the same with the two new kinds of two-cycle path
     - -0.043
     - -0.04
   * - the same, repair margin 0.06
     - -0.019
     - -0.05
   * - clear margin 64, ``skip`` changed (1,065 registers)
     - -0.008
     - -0.01
   * - clear margin 64, the rule through ``quiet`` (150 registers)
     - +0.007
     - 0.00
   * - the same, reset paths sized in the repair stage after its setup
       repair
     - -0.093
     - -0.74
   * - the same, reset paths sized before the setup repair (final)
     - -0.010
     - -0.01

A whole sign-off of the layout of the fifth row failed two of the 18
checks that it completed, slack and frozen. Slack failed in the shift
mode only: the raw core reset reaches the flops through the scan bypass there, under the
constraints' ``set_max_delay`` of 7.8 ns from the reset ports, and six of
the matcher's ``slot_x`` flops read -0.032 ns of recovery through a tail
of one-drive buffers at 0.3 to 0.45 ns of slew. The change flow's steps
time the functional mode only. The repair stage of 1.3 therefore times
those paths with ``scan_mode`` at 1, sizes the ``sg13g2_buf_1`` cells on
the paths within 0.05 ns of their limit to ``sg13g2_buf_2`` (11 cells),
sets the functional case analysis again and then runs its setup repair.
In the flow's own reading no reset path is then within 0.05 ns of its
limit. The same run's frozen check counted two of release 1.2's clock
leaves, which the clock step had hung on other tree nets in place, as
unlisted clock-tree changes; ``make eco3-frozen`` now lists such leaves.
That run was stopped after these results, before its DRC, LVS and
remaining checks, to build the layout of the last row.

Sign-off
--------

The whole sign-off of the final layout ran in the working tree at commit
d357d47 (the configuration with the except list of that layout; its
``[frozen]`` reason was reworded after the run had read it), ``signoff run
signoff/pyrite_aci_eco3.toml -j 4``, from 07:07 to 08:12 UTC, with the
project's checks and a clean-clone run of the test command beside it:

.. code-block:: text

   PASS  slack        39 of 39 items passed    setup +0.029 ns (func, slow), hold +0.062 ns (func, fast), shift +0.462 ns
   PASS  frozen       6 of 6 items passed      5,388 cells added, 1,473 removed, 176 resized, 137 moved
   PASS  clocks       16 of 16 items passed    register skew 0.391 ns, clock slew 86 ps
   PASS  bench        16 of 16 items passed    28.9 s of simulation, increase 0.0 dB, cancellation 26.4 to 32.4 dB
   PASS  mutants      2 of 2 items passed      90% killed; survivors 0, 6, 28, 99, 101, 104, 106
   PASS  drc          3 of 3 items passed      0 violations (the kit's extra rules not run)
   PASS  lvs, equiv, rtl, gatesim, coverage, electrical, power (58.5 mW), ir (0.032%), routing, and the rest
   ERROR record       runs/signoff.csv has no row for pyrite_aci_eco3: run once with --record, and commit it
   SIGNOFF FAIL pyrite_aci_eco3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check of the design passed. The record check needs rows of this
configuration in ``runs/signoff.csv``, which a run with ``--record`` writes
(section Release bars).

Survivor 6 of this draw is new: slot 4's fine-stage distance bit 19 held
at 0 (the far right entry's bit 1), which no run reaches, since no case
gives a channel five tones with a far right pilot 2 or 3 carriers beyond
the nearest. It has no better test yet. The other six are changes that
survived the earlier releases' draws too (run record Mutant survivors).

The project's checks on the layout (``make eco3-checks``), beside the
sign-off:

.. code-block:: text

   == eco3-flow-reports passed        setup -0.010 ns listed (eco3-flow/setup_slack)
   == eco3-flow-check FAILED          placed utilization 70.39%, over 70.0% (listed); band 69.97%
   == eco3-scan-sim passed            16 chains, 19,994 scan flops
   == eco3-equiv passed               EQUIVALENT
   == eco3-reset-sim passed
   == eco3-cross-kit passed           250,000 cycles, 0 mismatches
   == eco3-cross-kit-reach passed     strike 10, stop 3, resume 1, restart 2
   == eco3-port-record passed
   == eco3-views passed
   == eco3-integration-figures passed register skew 0.392 ns slow, 0.227 ns fast
   9 passed, 1 failed

The unit testbenches on the 1.3 tree pass (update engine, frame counter,
matcher at three to eight slots), and the review runs give 6 passed, 1
failed (review_r49, listed).

The test command (``.ci/run``) passed in a clean clone of commit 5c956a4
with an empty ``HOME``: 28 steps, 2,908 s. Its 1.3 layout has the same
final DEF as the working tree's (SHA-256 ``0b210e3f...``), and its 1.2
layout that of 1.2's release run (``32a82333...``). An earlier clean-clone
run, of commit 4c37da1 before the last RTL and repair changes, passed
too (28 steps, 2,955 s).

Not run for 1.3: the kit's extra DRC rules, the clean-checkout ``make
signoff`` (which would rebuild releases 1.0 to 1.2 and repeat the runs
above in one go), and the hand-off views' use at a chip level. The
cross-kit workload holds the cases of release 1.2, not those of 1.3,
whose netlist is proved equal to its RTL.

Release bars
------------

Sign-off compares CI and release runs with ``runs/signoff.csv`` and takes
the rows from a run of their own with ``--record`` (it refuses
``--release`` and ``--record`` together). That whole sign-off of the same
working tree ran from 08:20 to 09:55 UTC, beside the release bars'
run for 20 minutes, and wrote this configuration's rows:

.. code-block:: text

   SIGNOFF PASS pyrite_aci_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
   setup_slack_ns=0.028738 hold_slack_ns=0.061552 power_mw=58.536


A run of the release bars (``--release``), started ten minutes after it,
was stopped after 20 minutes, before any result, because the two runs
together left under 10 GB of memory free and the record run had to end
within the session. The release bars were not run for 1.3.
