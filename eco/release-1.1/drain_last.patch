--- a/rtl/wpq.sv
+++ b/rtl/wpq.sv
@@ -106,6 +106,7 @@
   logic        fe_ack_valid_q;
   logic        fe_rsp_valid_q;
   logic        dr_valid_q;
+  logic        dr_last_q;
   logic        dr_urgent_q;
   logic        apb_pready_q;
   logic        apb_pslverr_q;
@@ -298,7 +299,7 @@
     .fe_rsp_data        (fe_rsp_data),
     .fe_rsp_mask        (fe_rsp_mask),
     .dr_valid           (dr_valid_q),
-    .dr_last            (dr_last),
+    .dr_last            (dr_last_q),
     .dr_id              (dr_id),
     .dr_addr            (dr_addr),
     .dr_data            (dr_data),
@@ -335,6 +336,11 @@
   assign apb_pslverr = apb_pslverr_q && rst_apb_n && apb_reset_n;
   assign pf_done = pf_done_sync && rst_apb_n;
 
+  // dr_last only qualifies dr_valid, but its flop too has had no edge while
+  // both resets stopped ck_core. It is held low by the synchronized reset
+  // alone, which keeps the raw pin off the port.
+  assign dr_last = dr_last_q && core_reset_n;
+
   // Scan chains are stitched in the layout.
   assign scan_out = '0;
 
