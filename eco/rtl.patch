--- a/rtl/prc_control.sv
+++ b/rtl/prc_control.sv
@@ -217,25 +217,39 @@
   logic [COUNTERS*16-1:0]   status_copy_q;
   logic [COUNTERS*16-1:0]   status_hold_q;
 
+  logic                     status_seen_q;
+  logic                     status_copy_enable;
+
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       status_ack_q <= 1'b0;
       status_load_q <= 1'b0;
+      status_seen_q <= 1'b0;
     end else begin
       status_ack_q <= status_req_sync;
       status_load_q <= status_req_sync && !status_ack_q;
+      if (status_load_q)
+        status_seen_q <= 1'b1;
     end
   end
 
+  // a ring reset clears the copy, and the first transfer after it is not copied, because it
+  // may be the compute side's first after its own reset, whose hold register has captured
+  // nothing since power-up
+  assign status_copy_enable = (status_load_q && status_seen_q) || ring_reset;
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
