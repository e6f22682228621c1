--- a/rtl/wpq.sv
+++ b/rtl/wpq.sv
@@ -80,6 +80,7 @@
   logic        slow_present;
 
   logic        update_request;
+  logic        update_request_gated;
   logic        update_slow;
   logic [8:0]  update_high_watermark;
   logic [8:0]  update_low_watermark;
@@ -96,6 +97,8 @@
   logic [8:0]  status_occupancy;
   logic [5:0]  status_in_flight;
 
+  logic        flush_request;
+  logic        pf_request;
   logic        pf_req_sync;
   logic        flush_done;
   logic        flush_active;
@@ -188,12 +191,17 @@
   );
 
   // configuration and rate
+  // The update request is gated by the APB reset as the flush request is, so
+  // that a request flop that powers up set cannot load the core's settings
+  // while ck_apb is stopped.
+  assign update_request_gated = update_request && apb_reset_n;
+
   wpq_config u_config (
     .clock                 (ck_core),
     .reset_n               (core_reset_n),
     .both_reset_n          (core_both_reset_n),
     .rate_reset_n          (reset_both_n),
-    .update_request        (update_request),
+    .update_request        (update_request_gated),
     .update_slow           (update_slow),
     .update_high_watermark (update_high_watermark),
     .update_low_watermark  (update_low_watermark),
@@ -221,13 +229,18 @@
     .flush_active         (flush_active)
   );
 
+  // The software request joins the pin ahead of its synchronizer. It is gated
+  // by the APB reset, which clears it with no ck_apb edge, so a request flop
+  // that powers up set cannot start a flush while ck_apb is stopped.
+  assign pf_request = pf_req || (flush_request && apb_reset_n);
+
   wpq_sync #(
     .WIDTH  (1),
     .STAGES (2)
   ) u_pf_req_sync (
     .clock    (ck_core),
     .reset_n  (core_reset_n),
-    .data_in  (pf_req),
+    .data_in  (pf_request),
     .data_out (pf_req_sync)
   );
 
@@ -271,7 +284,8 @@
     .flush_active          (flush_active),
     .fast_present          (fast_present),
     .slow_present          (slow_present),
-    .pf_done               (pf_done_sync)
+    .pf_done               (pf_done_sync),
+    .flush_request         (flush_request)
   );
 
   // queue
--- a/rtl/wpq_apb_regs.sv
+++ b/rtl/wpq_apb_regs.sv
@@ -43,7 +43,10 @@
   input  logic        flush_active,
   input  logic        fast_present,
   input  logic        slow_present,
-  input  logic        pf_done
+  input  logic        pf_done,
+
+  // software flush
+  output logic        flush_request
 );
 
   localparam logic [9:0] ID_WORD = 10'h000;
@@ -52,8 +55,9 @@
   localparam logic [9:0] UPDATE_WORD = 10'h003;
   localparam logic [9:0] STATUS_WORD = 10'h004;
   localparam logic [9:0] OCCUPANCY_WORD = 10'h005;
+  localparam logic [9:0] CONTROL_WORD = 10'h006;
 
-  localparam logic [31:0] ID_VALUE = {16'h5750, 8'h01, 8'(DRAIN_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h5750, 8'h21, 8'(DRAIN_DEPTH)};
 
   logic [9:0]  word;
   logic        start;
@@ -105,6 +109,7 @@
       RATE_WORD: read_value = {31'd0, rate_slow};
       STATUS_WORD: read_value = {26'd0, pf_done, flush_active_sync, slow_present, fast_present, update_pending, current_slow};
       OCCUPANCY_WORD: read_value = {10'd0, in_flight, 7'd0, occupancy};
+      CONTROL_WORD: read_value = {31'd0, flush_request};
       default: read_value = '0;
     endcase
   end
@@ -142,6 +147,16 @@
     end
   end
 
+  // CONTROL
+  // A write to CONTROL is never refused, so pslverr does not qualify it.
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      flush_request <= 1'b0;
+    end else if (complete && pwrite && word == CONTROL_WORD) begin
+      flush_request <= pwdata[0];
+    end
+  end
+
   // update handshake
   // The held values are not reset, so that an APB reset in mid-handshake
   // can never hand the core a half-changed or default set.
