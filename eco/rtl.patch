--- a/rtl/prc_control.sv
+++ b/rtl/prc_control.sv
@@ -216,26 +216,47 @@
   logic                     status_copy_clock;
   logic [COUNTERS*16-1:0]   status_copy_q;
   logic [COUNTERS*16-1:0]   status_hold_q;
+  logic                     status_valid_q;
+  logic                     status_valid_sync;
+  logic                     status_copy_load_q;
+  logic                     status_copy_enable;
+
+  prc_sync2 u_status_valid_sync (
+    .clk (ring_clk),
+    .d   (status_valid_q),
+    .q   (status_valid_sync)
+  );
 
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       status_ack_q <= 1'b0;
       status_load_q <= 1'b0;
+      status_copy_load_q <= 1'b0;
     end else begin
       status_ack_q <= status_req_sync;
       status_load_q <= status_req_sync && !status_ack_q;
+      status_copy_load_q <= status_load_q;
     end
   end
 
+  // a ring reset clears the copy, and only transfers captured since the last compute reset are
+  // copied, since before the first capture the hold register may hold its power-up value. the
+  // copy loads a cycle after the request is seen, so that the captured flag, which rises with
+  // the request, has crossed too; the hold register is still until the acknowledge has fallen
+  assign status_copy_enable = (status_copy_load_q && status_valid_sync) || ring_reset;
+
   prc_clock_gate u_status_copy_gate (
     .clk       (ring_clk),
-    .enable    (status_load_q),
+    .enable    (status_copy_enable),
     .scan_en   (scan_en),
     .gated_clk (status_copy_clock)
   );
 
   always_ff @(posedge status_copy_clock) begin
-    status_copy_q <= status_hold_q;
+    if (ring_reset)
+      status_copy_q <= '0;
+    else
+      status_copy_q <= status_hold_q;
   end
 
   // register read
@@ -434,8 +455,11 @@
       status_req_q <= 1'b0;
       status_armed_q <= 1'b0;
       status_capture_q <= 1'b0;
+      status_valid_q <= 1'b0;
     end else begin
       status_capture_q <= status_idle && status_armed_q;
+      if (status_capture_q)
+        status_valid_q <= 1'b1;
       if ((status_idle && !status_armed_q) || status_capture_q)
         status_req_q <= 1'b1;
       else if (status_ack_sync) begin
