--- a/tb/README.rst
+++ b/tb/README.rst
@@ -42,8 +42,8 @@
      - meaning
    * - ``+case=RUN``
      - none
-     - read ``build/prc_eco/src/tests/cases/RUN/``, the patched copy of the
-       case folders
+     - read ``build/prc_1500_metal/src/tests/cases/RUN/``, the patched copy
+       of the case folders
    * - ``+case_dir=DIR``
      - none
      - read the case from ``DIR`` instead
--- a/tb/prc_tb.sv
+++ b/tb/prc_tb.sv
@@ -4,7 +4,7 @@
 
   localparam logic [3:0] STATION = 4'h3;
   localparam logic [3:0] OTHER_STATION = 4'hc;
-  localparam logic [31:0] ID_VALUE = 32'h5052_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5052_4302;
   localparam real RING_PERIOD_NS = 8.0;
   localparam int GRACE_CYCLES = 8;
   localparam int POWER_UP_RING_CYCLES = 6;
@@ -1383,7 +1383,7 @@
 
     if ($value$plusargs("case_dir=%s", case_dir)) begin
     end else if ($value$plusargs("case=%s", run_name)) begin
-      case_dir = {"build/prc_eco/src/tests/cases/", run_name};
+      case_dir = {"build/prc_1500_metal/src/tests/cases/", run_name};
     end else begin
       fail("no +case=RUN given");
     end
