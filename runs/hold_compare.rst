Hold at the fast corner, flow against sign-off
==============================================

The whole sign-off of the routed layout read 9 ps of hold slack at the fast
corner, on the write data of a CSI bank, although the flow repairs hold with a
margin of 0.1 ns. The flow's own final report put the same endpoint at +18 ps,
at the slow corner, where sign-off read +119 ps. Flow, ``6_finish.rpt``::

    Startpoint: u_locator.u_table.cw_wdata[1]$_DFFE_PP_
    Endpoint: u_weight.g_bank[3].u_ram.u_macro
    Corner: slow
                              0.94    2.92   library hold time
                                      0.02   slack (MET)

Sign-off, ``timing/func/fast_1p32V_m40C/hold.rpt``::

         1   94.7322    0.2051    0.1646    1.2497 v rebuffer23119/Y (sg13g2_inv_1)
                                  0.3711    1.3112   library hold time
                                            0.0093   slack (MET)

Cause
-----

Both read the same SRAM views (the fast view is the -55 C one, beside the
-40 C cells). The design has no generated clock, and each corner timed in a
session of its own gave the same slack as both corners in one session, to
0.1 ps. The router's timer reading sign-off's own parasitics gave +9.2 ps at
the fast corner and +118.4 ps at the slow one, so the timers agree too.

The flow's margin of 0.1 ns is met at global route, on estimated wires
(+0.100 ns there), and the routed wires took most of it. The rest of the
difference lies in the parasitics. The stock final report extracts once
and reads that SPEF at both corners. Sign-off also extracts once, but scales
the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. That
alone moved this endpoint by +85 ps at the slow corner and by -35 ps at the
fast one. The rest, 15 to 18 ps, is the extraction itself. On the nets of this
path the router's extraction gives the capacitance of sign-off's within 1%, but
about 30% less wire resistance (net23103: 335 ohm against 480).

Fix
---

The final report now reads the extraction a second time, once for each corner
with its capacitance scaled as sign-off scales it (``flow/final_report.tcl``),
and ``make flow-route-report`` times sign-off's three corners each in a session
of its own. The ECO stage (``eco/repair.tcl``) repairs hold against the same
parasitics, with a margin of 0.02 ns, and runs the hold repair only when an
endpoint misses that margin. On the routed layout it found two endpoints under
0 ps and added 57 hold buffers. The router's repair also pads endpoints that
meet the margin narrowly, so the layout came out at +73 ps.

Worst slack in ns, functional mode. The flow's figures are those of the final
report (routed layout) and of the route report (ECO layout).

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Flow, one SPEF
     - Flow, by corner
     - Sign-off
   * - routed
     - hold, fast
     - +0.027
     - -0.009
     - +0.009
   * - routed
     - hold, typical
     - not timed
     - +0.024
     - +0.040
   * - routed
     - hold, slow
     - +0.018
     - +0.103
     - +0.119
   * - routed
     - setup, slow
     - +0.225
     - +0.208
     - +0.204
   * - ECO
     - hold, fast
     -
     - +0.088
     - +0.073
   * - ECO
     - hold, typical
     -
     - +0.160
     - +0.167
   * - ECO
     - hold, slow
     -
     - +0.264
     - +0.272
   * - ECO
     - setup, slow
     -
     - +0.209
     - +0.205

On the ECO layout the flow and sign-off agree on hold within 16 ps at every
corner. The flow reads hold lower than sign-off at the slow and typical
corners, and higher at the fast one. The worst load at the slow corner fell from 300.4 fF
(``max_cap33685/X``) to 274.9 fF against the limit of 300.

Margins in the flow's own repair
--------------------------------

A margin of 15% on capacitance and slew in the flow's own repair (CAP_MARGIN,
SLEW_MARGIN) was tried on the same netlist, at two placement seeds, with the
timing by corner. It did not keep every slow-corner load under the limit, and
it cost setup at both seeds, most at seed 0, where the SRAM read path
(``u_pilot_error.g_ram[1].capture_q``) became the worst path. The margins were therefore left out, and the margin against the
extracted load is kept by the ECO stage alone (5% on capacitance and slew).

.. list-table::
   :header-rows: 1

   * - Seed
     - Margins
     - Setup (ns)
     - Hold (ns)
     - Loads over the limit, slow
   * - 0
     - none
     - +0.208
     - -0.009
     - 1
   * - 0
     - 15% capacitance and slew
     - +0.001
     - +0.042
     - 2
   * - 0
     - 15% capacitance
     - -0.118
     - +0.038
     - 0
   * - 7
     - none
     - +0.270
     - +0.055
     - 0
   * - 7
     - 15% capacitance and slew
     - +0.240
     - +0.008
     - 0

Through the ECO stage, the layout with both margins at seed 0 kept its SRAM
read path at +0.001 ns before routing, and the wires routed again around it
took that path to -0.008 ns. A setup repair in the ECO could not mend that path.

Not checked: setup at the typical and fast corners still differs by 70 and
55 ps (2.599 against 2.529, 3.166 against 3.111 ns), on the input path to the
cell-bus clock gate, where the wire resistance weighs most. The ECO layout was
judged by sign-off for slack and electrical limits only; its DRC, LVS and
antenna checks have not been run. The hand-off timing views still read one
SPEF at every corner.

Via resistance in the flow's extraction
---------------------------------------

On the release layout the two drifted apart again. The flow's final report
read +0.086 ns of hold at the fast corner and sign-off +0.044 ns, on a
scan-data input in slot 0's correlator
(``u_correlator.u_term_im.part_high[8]``, fed straight from
``h_delay[55]``). With the flow's fast-corner SPEF the clock reached the
launching flop at 0.829 ns and the capturing one at 0.935 ns, while sign-off
put them at 0.940 and 1.102 ns. The skew that sign-off saw was 57 ps larger,
and the wires of the clock tree were the whole difference.

The platform's RC settings are sourced when the flow loads a design, and
they set the resistance of Via1 to Via4 to ``2.0E-3`` and of TopVia1 and
TopVia2 to a like fraction. Extraction reads the same field of the
technology, so the flow extracted those cuts at a ten-thousandth of the
technology LEF's resistance (0.002 ohm against 20 for Via1 to Via4, 4 ohm
for TopVia1, 2.2 ohm for TopVia2). Sign-off extracts with the LEF's figures. The flow
now sets the cuts back to the LEF's resistance before the final report's
extraction and before the ECO stage's (``flow/cut_resistance.tcl``). The
lower wire resistance found above (335 ohm against 480 on ``net23103``)
fits vias of almost no resistance; that net was not measured again.

A fresh build with the fix, worst slack in ns, functional mode. Sign-off ran
``--only slack,electrical`` on the ECO layout of that build:

.. list-table::
   :header-rows: 1

   * - Layout
     - Figure
     - Flow
     - Sign-off
   * - release, vias at 0.002 ohm in the flow
     - hold, fast
     - +0.086
     - +0.044
   * - release, vias at 0.002 ohm in the flow
     - setup, slow
     - +0.095
     - +0.134
   * - fresh build, LEF via resistance
     - hold, fast
     - +0.064
     - +0.060
   * - fresh build, LEF via resistance
     - setup, slow
     - +0.034
     - +0.134

The clock arrivals at the two flops now agree within 1 ps (0.939 and
1.102 ns in the flow). Before the ECO the base layout reads -0.055 ns of
hold at the fast corner, so the ECO stage's hold repair added 432 buffers
instead of 103.

Setup is now 100 ps more pessimistic in the flow than at sign-off. The same
timer, given each extraction in turn, gave +0.034 ns with the flow's and
+0.134 ns with sign-off's on the worst endpoint
(``g_slot[0].u_slot.u_update.u_multiply.part_high[22]``). The router's own
extraction gives each net of that path 2 to 6% more load than sign-off's
(37.6 against 35.8 fF on ``_080128_``), which adds up to 102 ps over its 36
stages. That errs on the safe side and was left as it is.
