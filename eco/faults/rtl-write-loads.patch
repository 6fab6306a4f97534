diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -128,6 +128,8 @@
       err_count <= 16'h0000;
     end else if (launch) begin
       err_count <= 16'h0000;
+    end else if (write_access && acc_addr == det_pkg::REG_ERR_COUNT) begin
+      err_count <= acc_wdata[15:0];
     end else if (frame_error && !err_full) begin
       err_count <= err_count + 16'h0001;
     end
