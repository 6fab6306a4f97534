diff -ruN a/rtl/det_pkg.sv b/rtl/det_pkg.sv
--- a/rtl/det_pkg.sv
+++ b/rtl/det_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0] REG_ID = 4'h5;
   localparam logic [3:0] REG_ERR_COUNT = 4'h6;
   localparam logic [15:0] ID_UPPER = 16'h5A0D;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h00;
 
   localparam int CORE_CHAINS = 16;
   localparam int TILE_CHAINS = 4;
