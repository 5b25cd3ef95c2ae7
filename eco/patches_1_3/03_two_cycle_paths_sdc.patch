diff --git a/constraints/pyrite_aci.sdc b/constraints/pyrite_aci.sdc
index 0bf1c06..c31aa1a 100644
--- a/constraints/pyrite_aci.sdc
+++ b/constraints/pyrite_aci.sdc
@@ -107,4 +107,14 @@ if {![info exists ::synthesis_reading] && ![info exists ::eco_layout_reading]} {
     set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
     # as above, hold keeps its check on the launching edge
     set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # a_im, flip and x_work load from the channel's context only at the steps at which a_re does (the loop's step 11, the fine
+    # stage's step 10), under the same assertions
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_im[*]*/D g_slot[*].u_slot.u_update.flip*/D g_slot[*].u_slot.u_update.x_work[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_im[*]*/D g_slot[*].u_slot.u_update.flip*/D g_slot[*].u_slot.u_update.x_work[*]*/D}]
+    # a context's position and place reach these registers and a_re only from the job's step 7 on, and hold during the job
+    # unless the locator writes them, which aborts it; the engine's assertions check that they held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.g_context[*].position[*]* g_slot[*].u_slot.g_context[*].placed[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_re[*]*/D g_slot[*].u_slot.u_update.a_im[*]*/D g_slot[*].u_slot.u_update.flip*/D g_slot[*].u_slot.u_update.x_work[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.g_context[*].position[*]* g_slot[*].u_slot.g_context[*].placed[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_re[*]*/D g_slot[*].u_slot.u_update.a_im[*]*/D g_slot[*].u_slot.u_update.flip*/D g_slot[*].u_slot.u_update.x_work[*]*/D}]
 }
