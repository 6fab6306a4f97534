diff -ruN a/rtl/det_node.sv b/rtl/det_node.sv
--- a/rtl/det_node.sv
+++ b/rtl/det_node.sv
@@ -81,6 +81,7 @@
   logic        frame_sent;
   logic [4:0]  sat_inc;
   logic        frame_error;
+  logic        err_event;
   logic        beat_drop;
   logic        seed_sat;
 
@@ -120,6 +121,7 @@
     .frame_sent  (frame_sent),
     .sat_inc     (sat_inc),
     .frame_error (frame_error),
+    .err_event   (err_event),
     .beat_drop   (beat_drop),
     .seed_sat    (seed_sat)
   );
@@ -143,6 +145,8 @@
   logic         diag_take;
   logic         seed_cancel;
 
+  assign err_event = frame_drop;
+
   det_ingress u_ingress (
     .clk         (core_clk),
     .rst_n       (rst_n),
diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -14,6 +14,7 @@
   input  logic         frame_sent,      // pulse: an egress frame sent
   input  logic [4:0]   sat_inc,         // saturated parts in this cycle's result row
   input  logic         frame_error,
+  input  logic         err_event,
   input  logic         beat_drop,
   input  logic         seed_sat
 );
@@ -128,7 +129,7 @@
       err_count <= 16'h0000;
     end else if (launch) begin
       err_count <= 16'h0000;
-    end else if (frame_error && !err_full) begin
+    end else if (err_event && !err_full) begin
       err_count <= err_count + 16'h0001;
     end
   end
