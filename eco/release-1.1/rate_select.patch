--- a/rtl/wpq_config.sv
+++ b/rtl/wpq_config.sv
@@ -65,11 +65,14 @@
   // selected rate
   // rate_reset_n is the raw pair of reset pins. Its release is safe without a
   // synchronizer because ck_core restarts only after the mux enables have
-  // left their own reset synchronizers, several source cycles later.
+  // left their own reset synchronizers, several source cycles later. The
+  // request synchronizer and the acknowledge reset on a clock edge, and have
+  // had none while both resets stopped ck_core, so the rate does not load
+  // until the synchronized reset of both domains has released.
   always_ff @(posedge clock or negedge rate_reset_n) begin
     if (!rate_reset_n) begin
       select_slow <= 1'b0;
-    end else if (load) begin
+    end else if (load && both_reset_n) begin
       select_slow <= update_slow;
     end
   end
