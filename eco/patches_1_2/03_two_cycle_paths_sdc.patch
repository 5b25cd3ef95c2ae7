diff --git a/constraints/pyrite_aci.sdc b/constraints/pyrite_aci.sdc
index 45de978..0bf1c06 100644
--- a/constraints/pyrite_aci.sdc
+++ b/constraints/pyrite_aci.sdc
@@ -73,3 +73,38 @@ set_max_delay -ignore_clock_latency 7.8 -from [get_clocks core_clk] -to [get_clo
 set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
 # as above, toward the ring
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
+
+# two-cycle paths of each slot's update engine (Pyrite-ACI plan, Timing budget, two-cycle paths of the update engine)
+# synthesis reads the constraints without them (::synthesis_reading), since with them it built about 6,000 more cells
+if {![info exists ::synthesis_reading]} {
+    # channel changes only on a start, which sets step to 0, and reaches a_re only at the fine stage's step 7 and the loop's steps 11 and 12;
+    # the engine's assertions check on every simulated edge that channel held on the edge before such a load
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_re[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_re[*]*/D}]
+    # scale_turn and shift_turn choose the scaler's shift only at step 10, shift_gradient loads only at step 0, and b_first and b_second
+    # load the scaler's result only at steps 3 to 6, when all three have held since the start or step 0; the engine's assertions check
+    # that they held on the edge before each such load
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.scale_turn* g_slot[*].u_slot.u_update.shift_turn[*]* g_slot[*].u_slot.u_update.shift_gradient[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D g_slot[*].u_slot.u_update.b_second[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.scale_turn* g_slot[*].u_slot.u_update.shift_turn[*]* g_slot[*].u_slot.u_update.shift_gradient[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D g_slot[*].u_slot.u_update.b_second[*]*/D}]
+    # right loads at the fine stage's step 5 and reaches b_first only at its step 7; the engine's assertions check that it held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D}]
+}
+# two more kinds, found on the layout that the three above gave: the change's placement and routed repair leave them out of their
+# reading (::eco_layout_reading), since given them each took another course and ended worse; the repair stage, the final report,
+# sign-off and the views read them
+if {![info exists ::synthesis_reading] && ![info exists ::eco_layout_reading]} {
+    # channel reaches the multiplier's first stage only through the channel's GUARD, taken at steps 12 to 14 while pick_guard is set,
+    # which a start clears; the engine's assertions check that channel held on the edge before each such cycle
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.u_multiply.part_*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.u_multiply.part_*/D}]
+    # the fine stage's sure and near_new load from the channel's context only at its steps 6 and 10; the engine's assertions check
+    # that channel held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
+}
