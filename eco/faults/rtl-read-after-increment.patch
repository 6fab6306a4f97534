diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -162,7 +162,7 @@
       det_pkg::REG_SAT_COUNT: read_value = sat_count;
       det_pkg::REG_STATUS:    read_value = {26'h000_0000, seed_sat_flag, start_ignored_flag, beat_drop_flag, frame_error_flag, done, busy};
       det_pkg::REG_ID:        read_value = ID_VALUE;
-      det_pkg::REG_ERR_COUNT: read_value = {16'h0000, err_count};
+      det_pkg::REG_ERR_COUNT: read_value = {16'h0000, err_count + 16'(frame_error && !err_full && !launch)};
       default:                read_value = 32'h0000_0000;
     endcase
   end
