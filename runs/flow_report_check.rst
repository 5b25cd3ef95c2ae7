Flow report check against the pending rows' figures
===================================================

``scripts/check_flow.py`` judges the flow's last layout and reports:
constraints that match nothing, unconstrained ends, unrouted nets, router
violations and the worst setup and hold slack. It used to reduce a
negative slack to one failure and report the item as listed whenever
``signoff/pending`` held its key, whatever figure the row gave. The 1.2
layout of commit ab1ef14 read -0.89 ns in the flow's final report under a
row that said -0.61 ns, and CI passed (run record Release 1.2). The CI
steps of the changes run sign-off's lock, design, bench and coverage only,
so this check is the only timing gate on their layouts in CI.

A listed slack row now opens its reason with the worst slack that it
allows, in the form ``worst -0.03 ns``. For a negative setup or hold item
whose row is listed, the check fails when the layout reads more than 5 ps
worse than that figure, and a listed slack row without a figure in that
form fails too. The tolerance covers a figure copied from the flow's final
report, which prints slack to 0.01 ns. Other items, unlisted misses and
stale rows are judged as before.

Runs
----

On the 1.1 and 1.2 layouts rebuilt from this tree (their release DEF
files, ``make release-layouts``), ``make eco-flow-reports`` and ``make
eco2-flow-reports`` with the committed rows, then the 1.2 check with its
row changed to allow -0.01 ns:

.. code-block:: text

   listed eco-flow/setup_slack: worst -0.035 ns, total -0.06 ns; its pending row allows -0.035 ns
   check_flow (final): 9 passed, 1 listed as pending, 0 failed
   listed eco2-flow/setup_slack: worst -0.028 ns, total -0.14 ns; its pending row allows -0.030 ns
   check_flow (final): 9 passed, 1 listed as pending, 0 failed
   FAIL   eco2-flow/setup_slack: worst -0.028 ns, total -0.14 ns; 18.0 ps worse than the -0.010 ns that its pending row allows
   check_flow (final): 9 passed, 0 listed as pending, 1 failed      (exit 1)

The case of ab1ef14 was run on a folder laid out as the change flow writes
it, with a metrics file of the flow's form and a stand-in for the layout
tool that reports a clean layout, so that only the slack rows decide:

.. list-table::
   :header-rows: 1

   * - Layout's worst setup slack
     - Row allows
     - Check before
     - Check now
   * - -0.89 ns
     - -0.03 ns
     - listed, exit 0
     - FAIL, 860 ps worse, exit 1
   * - -0.0362 ns
     - -0.03 ns
     - listed, exit 0
     - FAIL, 6.2 ps worse, exit 1
   * - -0.0347 ns
     - -0.03 ns
     - listed, exit 0
     - listed, exit 0
   * - -0.028 ns
     - no figure
     - listed, exit 0
     - FAIL, no figure, exit 1

The stand-in run checks the slack rows alone. The layout items of the
check were read on the real layouts above. The 1.3 row, where there is
one, is judged the same way in its release's runs.
