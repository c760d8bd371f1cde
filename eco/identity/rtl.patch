--- a/rtl/prc_control.sv
+++ b/rtl/prc_control.sv
@@ -263,7 +263,8 @@
   always_comb begin
     read_data = 32'd0;
     case (register_address)
-      12'h000: read_data = 32'h5052_4301;
+      // bits 7:0 name the part: 01 for the 1.41 GHz part, 02 for the 1.5 GHz grade
+      12'h000: read_data = 32'h5052_4302;
       12'h004: read_data[8:0] = n_prb_q;
       12'h005: read_data[2:0] = out_shift_q;
       12'h006: read_data[23:0] = source_write_q ? out_data_q[23:0] : source_q;
