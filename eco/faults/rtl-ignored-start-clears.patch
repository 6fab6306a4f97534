diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -126,7 +126,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       err_count <= 16'h0000;
-    end else if (launch) begin
+    end else if (start) begin
       err_count <= 16'h0000;
     end else if (frame_error && !err_full) begin
       err_count <= err_count + 16'h0001;
