diff --git a/constraints/pyrite_aci.sdc b/constraints/pyrite_aci.sdc
index 33808ed..1fc5f2b 100644
--- a/constraints/pyrite_aci.sdc
+++ b/constraints/pyrite_aci.sdc
@@ -135,6 +135,15 @@ if {![info exists ::synthesis_reading]} {
     set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]* g_slot[*].u_slot.g_context[*].vote[*]*}] -to [get_pins {g_slot[*].u_slot.g_context[*].settle[*]*/D g_slot[*].u_slot.g_context[*].pass*/D}]
     # as above, hold keeps its check on the launching edge
     set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]* g_slot[*].u_slot.g_context[*].vote[*]*}] -to [get_pins {g_slot[*].u_slot.g_context[*].settle[*]*/D g_slot[*].u_slot.g_context[*].pass*/D}]
+    # acc_im holds A.V from the loop's step 8 and D from its step 12, and own_below loads from A.V at step 9 and large_strike,
+    # doubt_work and helps from D at step 13; the engine's assertions check that acc_im held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.acc_im[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.own_below[*]*/D g_slot[*].u_slot.u_update.large_strike*/D g_slot[*].u_slot.u_update.doubt_work*/D g_slot[*].u_slot.u_update.helps*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.acc_im[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.own_below[*]*/D g_slot[*].u_slot.u_update.large_strike*/D g_slot[*].u_slot.u_update.doubt_work*/D g_slot[*].u_slot.u_update.helps*/D}]
+    # own_level and own_below load at steps 8 and 9, and the bounds made from them reach the three decisions only at step 13
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.own_level[*]* g_slot[*].u_slot.u_update.own_below[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.large_strike*/D g_slot[*].u_slot.u_update.doubt_work*/D g_slot[*].u_slot.u_update.helps*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.own_level[*]* g_slot[*].u_slot.u_update.own_below[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.large_strike*/D g_slot[*].u_slot.u_update.doubt_work*/D g_slot[*].u_slot.u_update.helps*/D}]
 }
 # two more kinds, found on the layout that the three above gave: the change's placement and routed repair leave them out of their
 # reading (::eco_layout_reading), since given them each took another course and ended worse; the repair stage, the final report,
