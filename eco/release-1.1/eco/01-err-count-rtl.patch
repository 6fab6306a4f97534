diff -ruN a/rtl/det_pkg.sv b/rtl/det_pkg.sv
--- a/rtl/det_pkg.sv
+++ b/rtl/det_pkg.sv
@@ -25,7 +25,9 @@
   localparam logic [3:0] REG_SAT_COUNT = 4'h3;
   localparam logic [3:0] REG_STATUS = 4'h4;
   localparam logic [3:0] REG_ID = 4'h5;
+  localparam logic [3:0] REG_ERR_COUNT = 4'h6;
   localparam logic [15:0] ID_UPPER = 16'h5A0D;
+  localparam logic [7:0] ID_REVISION = 8'h01;
 
   localparam int CORE_CHAINS = 16;
   localparam int TILE_CHAINS = 4;
diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -18,7 +18,7 @@
   input  logic         seed_sat
 );
 
-  localparam logic [31:0] ID_VALUE = {det_pkg::ID_UPPER, 8'h00, 8'(NUM_TILES)};
+  localparam logic [31:0] ID_VALUE = {det_pkg::ID_UPPER, det_pkg::ID_REVISION, 8'(NUM_TILES)};
 
   logic write_access;
   logic start;
@@ -40,6 +40,9 @@
   logic [32:0] sat_sum;
   logic [31:0] sat_count;
 
+  logic [15:0] err_count;
+  logic err_full;
+
   logic frame_error_flag;
   logic beat_drop_flag;
   logic start_ignored_flag;
@@ -116,6 +119,20 @@
     end
   end
 
+  // DISCARDED FRAME COUNT
+  // START wins over a discard at the same edge, as it does for SAT_COUNT.
+  assign err_full = err_count == 16'hFFFF;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_count <= 16'h0000;
+    end else if (launch) begin
+      err_count <= 16'h0000;
+    end else if (frame_error && !err_full) begin
+      err_count <= err_count + 16'h0001;
+    end
+  end
+
   // STICKY STATUS
   // A bit that is set at the edge of its clear stays set.
   assign clear_frame_error = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[2]);
@@ -145,6 +162,7 @@
       det_pkg::REG_SAT_COUNT: read_value = sat_count;
       det_pkg::REG_STATUS:    read_value = {26'h000_0000, seed_sat_flag, start_ignored_flag, beat_drop_flag, frame_error_flag, done, busy};
       det_pkg::REG_ID:        read_value = ID_VALUE;
+      det_pkg::REG_ERR_COUNT: read_value = {16'h0000, err_count};
       default:                read_value = 32'h0000_0000;
     endcase
   end
