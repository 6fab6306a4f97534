diff -ruN a/rtl/det_node.sv b/rtl/det_node.sv
--- a/rtl/det_node.sv
+++ b/rtl/det_node.sv
@@ -81,6 +81,8 @@
   logic        frame_sent;
   logic [4:0]  sat_inc;
   logic        frame_error;
+  logic        err_event;
+  logic        header_error;
   logic        beat_drop;
   logic        seed_sat;
 
@@ -120,6 +122,8 @@
     .frame_sent  (frame_sent),
     .sat_inc     (sat_inc),
     .frame_error (frame_error),
+    .err_event   (err_event),
+    .header_error (header_error),
     .beat_drop   (beat_drop),
     .seed_sat    (seed_sat)
   );
@@ -143,6 +147,8 @@
   logic         diag_take;
   logic         seed_cancel;
 
+  assign err_event = frame_drop;
+
   det_ingress u_ingress (
     .clk         (core_clk),
     .rst_n       (rst_n),
@@ -161,6 +167,7 @@
     .frame_exp   (frame_exp),
     .frame_tag   (frame_tag),
     .frame_error (frame_error),
+    .header_error (header_error),
     .beat_drop   (beat_drop),
     .wr_req      (in_wr_req),
     .wr_mf       (in_wr_mf),
diff -ruN a/rtl/det_regs.sv b/rtl/det_regs.sv
--- a/rtl/det_regs.sv
+++ b/rtl/det_regs.sv
@@ -14,6 +14,8 @@
   input  logic         frame_sent,      // pulse: an egress frame sent
   input  logic [4:0]   sat_inc,         // saturated parts in this cycle's result row
   input  logic         frame_error,
+  input  logic         err_event,
+  input  logic         header_error,
   input  logic         beat_drop,
   input  logic         seed_sat
 );
@@ -128,8 +130,8 @@
       err_count <= 16'h0000;
     end else if (launch) begin
       err_count <= 16'h0000;
-    end else if (frame_error && !err_full) begin
-      err_count <= err_count + 16'h0001;
+    end else if ((err_event || header_error) && !err_full) begin
+      err_count <= err_count + 16'(err_event) + 16'(header_error);
     end
   end
 
diff -ruN a/rtl/det_ingress.sv b/rtl/det_ingress.sv
--- a/rtl/det_ingress.sv
+++ b/rtl/det_ingress.sv
@@ -17,6 +17,7 @@
   output logic [7:0]   frame_exp,       // header fields, valid with frame_done
   output logic [7:0]   frame_tag,
   output logic         frame_error,     // pulse: STATUS.frame_error
+  output logic         header_error,
   output logic         beat_drop,       // pulse: STATUS.beat_drop
   output logic         wr_req,          // one Gram or matched-filter word to write
   output logic         wr_mf,           // 0: Gram SRAM, 1: matched-filter SRAM
@@ -276,6 +277,7 @@
       frame_drop <= 1'b0;
       frame_done <= 1'b0;
       frame_error <= 1'b0;
+      header_error <= 1'b0;
       beat_drop <= 1'b0;
       seed_cancel <= 1'b0;
     end else begin
@@ -283,6 +285,7 @@
       frame_drop <= drop_frame;
       frame_done <= last_granted;
       frame_error <= drop_frame | bad_header;
+      header_error <= bad_header;
       beat_drop <= transfer & (state == WAITING) & !in_first;
       seed_cancel <= drop_frame & seed_owned;
     end
