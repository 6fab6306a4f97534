diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -128,7 +128,7 @@
       err_count <= 16'h0000;
     end else if (launch) begin
       err_count <= 16'h0000;
-    end else if (frame_error && !err_full) begin
+    end else if (frame_error) begin
       err_count <= err_count + 16'h0001;
     end
   end
