--- a/rtl/wpq_drain_sched.sv
+++ b/rtl/wpq_drain_sched.sv
@@ -349,7 +349,9 @@
     end else begin
       pick_victim <= 1'b0;
       pick_spare <= 1'b0;
-      pick_slot <= skip_head ? pick_next : list_head[chosen_bank];
+      // With no list chosen the pick loads slot 0 rather than the first
+      // list's head, which has no reset and would keep it unknown.
+      pick_slot <= !chosen ? 8'd0 : skip_head ? pick_next : list_head[chosen_bank];
     end
   end
 
