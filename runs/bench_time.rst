Testbench run time
==================

The specification gives the twelve testbench runs under 40 s together.
Sign-off measures their simulation time and reported 37.0 s with three
runs at a time on a lightly loaded machine, 41 s inside the whole sign-off
of the fill run (commit 77c9d46) and 44 s with four at a time beside a
layout run. The target is met on a quiet machine only.

Where the time goes
-------------------

The runs simulate 1,505,390 ``core_clk`` cycles. A profile of the built
testbench put about 92,000 instructions per cycle into the design's own
evaluation. The 280 or so gated clocks give about 330 clock triggers, which
the simulator tests four times in each time step. The reference model, the
comparisons, printing and the OFDM source take 3 to 6% together, an idle
cycle costs 97% of a busy one, and ``ring_clk`` edges about 10%. About 86%
of the cycles carry cells, and most of the rest is the gap of 1,536 cycles
between two symbols of one channel that the protocol requires.

Trial
-----

Shortening pilots_sparse from 45 to 35 symbols and fractions from 37 to 35
removed 4.2% of the cycles (1,442,258). Coverage and the mutants caught were
unchanged (95.76% of lines, 92.19% of branches, 27 of 30 and 14 of 20
control), and fractions printed 31.3 dB in place of 33.4. Sign-off then read
40.0 s against 37.0 s before, because the load of other jobs moved the
figure more than the change did. Tracking could not be shortened, since its
last two symbols are the only ones that reach two entries of the sine table.
The change was not kept: its gain lies inside the noise of the measurement,
and channel 1 of pilots_sparse places its tones only after symbol 32, so 35
symbols leave three of margin.

Reaching 32 s would need about 27% fewer cycles, which means dropping
content that the mutants or the settling figures rely on.

Alone on the machine
--------------------

The release run of 67fe872 read 40.9 s for release 1.0's twelve runs and
41.3 s for release 1.1's, each beside the other checks of its sign-off.
Those 1.1 runs, however, read release 1.0's tracking and pilots_sparse
cases (run record Release 1.1, section After the first release run), so that
figure is not the 1.1 bench's.

On 2026-12-25 ``signoff run CONFIG --only design,bench -j 1`` read, in
the working tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Configuration, machine
     - ``rtl_simulation_s``
     - Runs
   * - release 1.0, nothing else running (load average about 1)
     - 29.2 s
     - one
   * - release 1.1 with release 1.0's cases (commit c5b1057), nothing
       else running
     - 32.5 and 33.1 s
     - two
   * - release 1.1 with its own cases (commit 6b8120f), the fill of the
       1.1 layout (one core) beside it
     - 34.6 and 30.5 s
     - two

So both benches meet the 40 s alone. In the first 1.1 measurement with its
own cases the runs took, in seconds: tracking 7.3 (4.1 in release 1.0),
pilots_sparse 5.1 (6.4 in 1.0: it ends at 35 symbols, not 45), fractions
4.5, random 3.5, and the other eight 14.3 together. The figure read inside a whole sign-off
depends on what runs beside it.

The release run of 8b0af3d, with both benches on their own cases, read
29.0 s for release 1.0's twelve runs and 40.14 s for release 1.1's, each
beside the other checks of its whole sign-off at four jobs, and 36.9 s
for release 1.1's in its release bars. The 40.14 s are over the 40 s of
the specification by 0.14 s, and stay listed.

Weaknesses found
----------------

* pilots_sparse channel 0 places its tone at 2916.7 only in its 31st and
  last symbol. Until then the slot reads back 2910.6, outside the position
  tolerance of 4 carriers, so the run passes with no symbol to spare.
* Two entries of the slot update's sine table are reached only in the last
  two symbols of tracking.
* ``FIGURE cancellation_db`` averages over two to four symbols, and
  tracking's figure moved by about 3 dB (25.0 against 27.8) between two
  such averages.
