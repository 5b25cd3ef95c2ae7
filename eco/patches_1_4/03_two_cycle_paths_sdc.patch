diff --git a/constraints/pyrite_aci.sdc b/constraints/pyrite_aci.sdc
index c31aa1a..33808ed 100644
--- a/constraints/pyrite_aci.sdc
+++ b/constraints/pyrite_aci.sdc
@@ -92,6 +92,49 @@ if {![info exists ::synthesis_reading]} {
     set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D}]
     # as above, hold keeps its check on the launching edge
     set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.b_first[*]*/D}]
+    # the fine stage's vote_work, right, grade and quiet load from the channel's context only at its steps 4, 5, 8, and 7 and 10;
+    # the engine's assertions check that channel held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.vote_work[*]*/D g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.quiet*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.vote_work[*]*/D g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.quiet*/D}]
+    # grade loads at the fine stage's step 8 from the partner's power and count, which follow right, outer and the entries'
+    # powers (q_held), loaded at its steps 5, 6 and 4; the engine's assertions check that they held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.right* g_slot[*].u_slot.u_update.outer* g_slot[*].u_slot.u_update.q_left* g_slot[*].u_slot.u_update.q_right*}] -to [get_pins {g_slot[*].u_slot.u_update.grade[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.right* g_slot[*].u_slot.u_update.outer* g_slot[*].u_slot.u_update.q_left* g_slot[*].u_slot.u_update.q_right*}] -to [get_pins {g_slot[*].u_slot.u_update.grade[*]*/D}]
+    # partner_weak loads at the fine stage's step 7 from the partner's power, which follows right, loaded at its step 5, and grade
+    # at its step 8 from the floor, loaded at the start; the engine's assertions check that they held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.partner_weak*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.right*}] -to [get_pins {g_slot[*].u_slot.u_update.partner_weak*/D}]
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.floor_clear[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.grade[*]*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.floor_clear[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.grade[*]*/D}]
+    # the fine stage's sure and near_new load from the channel's context only at its steps 6 and 10; the engine's assertions check
+    # that channel held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # right loads at the fine stage's step 5, and quiet and near_new from it only at its steps 7 and 10; a context's position and
+    # place hold during a job unless the locator writes them, which aborts it; the engine's assertions check both
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.right* g_slot[*].u_slot.g_context[*].position[*]* g_slot[*].u_slot.g_context[*].placed[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.right* g_slot[*].u_slot.g_context[*].position[*]* g_slot[*].u_slot.g_context[*].placed[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # a context's entries change only at the fine stage's merges (left at steps 0 and 1, right at 2 and 3) and its write-back,
+    # and vote_work, right, quiet, grade and near_new load from the left ones only at steps 4, 5, 7, 8 and 10, and the last
+    # four from the right ones; the engine's assertions check that the channel's entries held on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.g_context[*].left[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.vote_work[*]*/D g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.g_context[*].left[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.vote_work[*]*/D g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.g_context[*].right[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.g_context[*].right[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.right*/D g_slot[*].u_slot.u_update.quiet*/D g_slot[*].u_slot.u_update.grade[*]*/D g_slot[*].u_slot.u_update.near_new*/D}]
+    # a context's settle and pass load from the engine only at its write-back, at a job's last step or the fine stage's step 5,
+    # and otherwise only the locator's constants; the engine's assertions check that channel and the channel's row (vote) held
+    # on the edge before
+    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]* g_slot[*].u_slot.g_context[*].vote[*]*}] -to [get_pins {g_slot[*].u_slot.g_context[*].settle[*]*/D g_slot[*].u_slot.g_context[*].pass*/D}]
+    # as above, hold keeps its check on the launching edge
+    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]* g_slot[*].u_slot.g_context[*].vote[*]*}] -to [get_pins {g_slot[*].u_slot.g_context[*].settle[*]*/D g_slot[*].u_slot.g_context[*].pass*/D}]
 }
 # two more kinds, found on the layout that the three above gave: the change's placement and routed repair leave them out of their
 # reading (::eco_layout_reading), since given them each took another course and ended worse; the repair stage, the final report,
@@ -102,11 +145,6 @@ if {![info exists ::synthesis_reading] && ![info exists ::eco_layout_reading]} {
     set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.u_multiply.part_*/D}]
     # as above, hold keeps its check on the launching edge
     set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.u_multiply.part_*/D}]
-    # the fine stage's sure and near_new load from the channel's context only at its steps 6 and 10; the engine's assertions check
-    # that channel held on the edge before
-    set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
-    # as above, hold keeps its check on the launching edge
-    set_multicycle_path -hold 1 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.sure*/D g_slot[*].u_slot.u_update.near_new*/D}]
     # a_im, flip and x_work load from the channel's context only at the steps at which a_re does (the loop's step 11, the fine
     # stage's step 10), under the same assertions
     set_multicycle_path -setup 2 -from [get_cells {g_slot[*].u_slot.u_update.wb_channel[*]*}] -to [get_pins {g_slot[*].u_slot.u_update.a_im[*]*/D g_slot[*].u_slot.u_update.flip*/D g_slot[*].u_slot.u_update.x_work[*]*/D}]
