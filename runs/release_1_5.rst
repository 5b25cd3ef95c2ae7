Release 1.5
===========

Release 1.5 mends two faults of release 1.4's subtraction guard. It is a
functional change on the routed 1.4 layout, built by the change flow's
template with a fifth instance: ``eco/patches_1_5`` holds the RTL
(``01``), the model, testbench and cases (``02``) and the constraints
(``03``), applied after the patches of 1.1 to 1.4. Releases 1.0 to 1.4
rebuild from this tree with their recorded final DEF and filled GDS
(``make release-layouts``, ``runs/release_layouts.txt``, where 1.4 now
has its row, the digests of its sign-off). The working tree rebuilt 1.1
to 1.4 from this tree once, since its checkout was new, and 1.3's and
1.4's final DEF came out as recorded (``0b210e3f...`` and
``2338210b...``).

Faults and mends
----------------

The rule is derived in the specification (Subtraction guard), followed by
the reference model and then built. The cases are in run record Release
1.5 cases.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Fault (design review)
     - Cause
     - Mend
     - Case, release 1.4 against 1.5
   * - A single beat strike between S/2 and S stopped a cancelling slot
       for K - 1 symbols (R72)
     - A strike was large below ``-2^msb(P)``, which lies anywhere in
       (S/2, S].
     - Large only beyond P at four bits (beyond S); a smaller strike
       stops the slot only after a doubtful update.
     - review_beat_strike: three stops and 10.3 dB against no stop and
       15.4 dB
   * - A slot that resumed into harm subtracted a second harmful symbol
       after the reaction time (R58)
     - A stopped slot resumed after K - 1 updates without a strike, and
       a small strike after any update passed.
     - A stopped slot counts only updates that help (S/4 to S/2 or
       more); any other sets its count back.
     - review_resume_step: +0.018 dB after the reaction time against
       none

The change adds 45 registers to the slots: in each update engine the
three bits below P's highest bit, doubt and helps of the current update
(five), and in each context a doubt bit per channel (four).

Change flow
-----------

The first layout, with the test for a large strike built on the
accumulator's highest-bit encoder and a select of the three bits below
it, read -0.29 ns in the flow's final report. The second compared whole
bounds and read -0.60 ns, on the shifted bound from ``own_below``. The
guard's decisions now load at the loop's step 13 and ``own_below`` at
step 9, as two-cycle paths from ``acc_im``, ``own_level`` and
``own_below`` under assertions of the engine, which the change's layout
steps read (specification, Two-cycle paths of the update engine). That
layout's final report read -0.06 ns and sign-off -0.049 ns on one end,
slot 2's channel into ``acc_im`` through an AOI of release 1.2 that drove
a 0.06 pF wire with a slew of 1.15 ns; the kit has no stronger AOI of
that kind. The change's repair stage now puts a buffer at that driver
after its setup repair (``ECO_SPLIT``), a scripted step of the stage.

.. list-table:: The change's layouts, flow's final report at the slow corner
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - TNS (ns)
   * - first, encoder and select at step 12
     - -0.29
     - -5.70
   * - whole-bound compares at step 12
     - -0.60
     - -18.63
   * - decisions at step 13, two-cycle paths
     - -0.06
     - -0.07
   * - and the wire of the last miss buffered (final)
     - 0.00
     - 0.00

The final layout:

.. code-block:: text

   eco: 45 registers added, 0 removed, 85 changed; 3871 cells copied, 0 nets reused, 220 ends rewired
   eco: 3916 cells created, 45 of them flops, 0 registers to remove
   eco: 651 cells without loads removed
   eco: 4383 new cells after repair (3520 of the edit's 3966 kept), 152250 held, moved 70.1 um on average and 513.2 um at most
   routed repair: setup -0.355 ns after routing
   repair stage: 247 cells added, resized or moved; one clock gate behind a buffer; eco2_151280 drives eco2_181489/B1 through sg13g2_buf_4
   sign-off parasitics and slack alone: setup +0.041 ns, hold +0.056 ns

Placed utilization is 71.75% and the centre band 72.37% full, over the
floorplan check's 70% (71.19% and 71.41% in 1.4). The change copies the
cones of its 85 changed and 45 new registers and removes 651 cells. A new
run of the whole design was not made: synthesis of the 1.5 sources gives
4.6% more cell area than 1.0's (1,923,067 against 1,839,019 um2), which
at the specification's 66% after the scan swap needs a core about 3%
larger than 1.0's, and 1.0's outline already has the specification's
largest area.

Sign-off
--------

The whole sign-off at the locked limits ran in the working tree with the
sources and configuration of commit 8e469b7 (``signoff run
signoff/pyrite_aci_eco5.toml --record -j 4``, from 03:30 to 04:35 UTC on
2026-12-28) and wrote this configuration's 18 rows of
``runs/signoff.csv``. Its lock item compared the locked 1.5 limits.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        16 of 16 items passed (28.9 s of simulation)
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 797 changes
   PASS  clocks       16 of 16 items passed (register skew 0.567 ns, clock slew 140 ps)
   PASS  mutants      2 of 2 items passed (survivors 0, 3, 21, 29, 99, 101, 104, 106)
   SIGNOFF PASS pyrite_aci_eco5: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: setup_slack_ns=0.041237 hold_slack_ns=0.056174 power_mw=58.961 bench_increase_db=0
            bench_cancellation_db=32.2 exceptions=50 multicycles=3

The project's checks on the layout (``make eco5-checks``) passed 9 of 10:
the flow reports, scan shift (16 chains), equivalence of the routed
netlist with the patched RTL, reset in RTL and netlist, the cross-kit run
(253,700 cycles, 0 mismatches, with ``--resume-cases``) and its reach
check (ECO5 REACH PASS), the port record, the views and the integration
figures. The floorplan check fails on placed utilization, listed in
``signoff/pending``:

.. code-block:: text

   placed: cells 2561261 um2, utilization 71.75%
   FAIL: placed utilization is 71.75%, over 70.0%
   band      72.37% of 3029091 um2
   FAIL: centre band is 72.37% full, over 70.0%

The unit testbenches (``make eco5-unit-update``, ``eco5-unit-frame``,
``eco5-match-unit``), the review runs (11 of 12, review_r49 listed), the
review cases of ``eco/cases_1_4`` and the survivors' cases (``make
eco5-survivors``) pass on the 1.5 tree. The kit's extra DRC rules were
not run on this layout.

The release bars (``signoff run signoff/pyrite_aci_eco5.toml --release -j
4``) ran from 04:29 to 05:35 UTC, beside the end of the whole sign-off
and later beside the test command in a clean clone; a first start at
03:58 was stopped after 12 minutes, when the two runs together left 3 GB
of memory free:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS pyrite_aci_eco5: 31 passed; not applicable: rebuilt, levels, faults

``make release-layouts`` was started in the working tree at 04:34 to
check the recorded digests. The checkout was new, so its scripts were
newer than the built layouts, and make began to rebuild 1.0's last stages
and 1.1's repair and fill; it was stopped at 05:05, in 1.2's fill. The
final DEF of 1.0 and 1.1 came out as recorded (``149e6901...``,
``0e819a64...``). The check itself was not completed in this session;
the 1.3 and 1.4 final DEF were compared with their recorded digests by
``sha256sum`` after their rebuild, and were equal.

The test command (``.ci/run``) passed in a clean clone of commit ef1e1fd
with an empty ``HOME``, from 05:14 to 06:26 UTC, beside the end of the
release bars: 42 steps, 0 failed, 4,324 s. Its 1.5 final DEF equals the
working tree's (SHA-256 ``5f683319...``) and its 1.4 final DEF that of
1.4's sign-off (``2338210b...``).
