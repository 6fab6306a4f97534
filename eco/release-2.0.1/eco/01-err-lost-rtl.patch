diff -ruN a/rtl/det_pkg.sv b/rtl/det_pkg.sv
--- a/rtl/det_pkg.sv
+++ b/rtl/det_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0] REG_ID = 4'h5;
   localparam logic [3:0] REG_ERR_COUNT = 4'h6;
   localparam logic [15:0] ID_UPPER = 16'h5A0D;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   localparam int CORE_CHAINS = 16;
   localparam int TILE_CHAINS = 4;
diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -34,6 +34,7 @@
   logic clear_beat_drop;
   logic clear_start_ignored;
   logic clear_seed_sat;
+  logic clear_err_lost;
 
   logic [15:0] rb_count;
   logic [15:0] run_count;               // RB_COUNT latched by START
@@ -53,6 +54,7 @@
   logic beat_drop_flag;
   logic start_ignored_flag;
   logic seed_sat_flag;
+  logic err_lost_flag;
   logic [31:0] read_value;
 
   /* verilator lint_off UNUSEDSIGNAL */
@@ -145,6 +147,7 @@
   assign clear_beat_drop = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[3]);
   assign clear_start_ignored = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[4]);
   assign clear_seed_sat = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[5]);
+  assign clear_err_lost = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[6]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -152,11 +155,14 @@
       beat_drop_flag <= 1'b0;
       start_ignored_flag <= 1'b0;
       seed_sat_flag <= 1'b0;
+      err_lost_flag <= 1'b0;
     end else begin
       frame_error_flag <= (frame_error_flag & !clear_frame_error) | frame_error;
       beat_drop_flag <= (beat_drop_flag & !clear_beat_drop) | beat_drop;
       start_ignored_flag <= (start_ignored_flag & !clear_start_ignored) | (start & busy);
       seed_sat_flag <= (seed_sat_flag & !clear_seed_sat) | seed_sat;
+      // A discard event that finds ERR_COUNT at 0xFFFF goes uncounted.
+      err_lost_flag <= (err_lost_flag & !clear_err_lost) | (frame_error & err_full);
     end
   end
 
@@ -166,7 +172,7 @@
       det_pkg::REG_RB_COUNT:  read_value = {16'h0000, rb_count};
       det_pkg::REG_RB_DONE:   read_value = {16'h0000, frames_sent};
       det_pkg::REG_SAT_COUNT: read_value = sat_count;
-      det_pkg::REG_STATUS:    read_value = {26'h000_0000, seed_sat_flag, start_ignored_flag, beat_drop_flag, frame_error_flag, done, busy};
+      det_pkg::REG_STATUS:    read_value = {25'h000_0000, err_lost_flag, seed_sat_flag, start_ignored_flag, beat_drop_flag, frame_error_flag, done, busy};
       det_pkg::REG_ID:        read_value = {det_pkg::ID_UPPER, revision, 8'(NUM_TILES)};
       det_pkg::REG_ERR_COUNT: read_value = {16'h0000, err_count};
       default:                read_value = 32'h0000_0000;
