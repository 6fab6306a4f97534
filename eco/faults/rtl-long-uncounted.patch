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
@@ -161,6 +163,7 @@
     .frame_exp   (frame_exp),
     .frame_tag   (frame_tag),
     .frame_error (frame_error),
+    .err_event   (err_event),
     .beat_drop   (beat_drop),
     .wr_req      (in_wr_req),
     .wr_mf       (in_wr_mf),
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
diff -ruN a/rtl/det_ingress.sv b/rtl/det_ingress.sv
--- a/rtl/det_ingress.sv
+++ b/rtl/det_ingress.sv
@@ -17,6 +17,7 @@
   output logic [7:0]   frame_exp,       // header fields, valid with frame_done
   output logic [7:0]   frame_tag,
   output logic         frame_error,     // pulse: STATUS.frame_error
+  output logic         err_event,
   output logic         beat_drop,       // pulse: STATUS.beat_drop
   output logic         wr_req,          // one Gram or matched-filter word to write
   output logic         wr_mf,           // 0: Gram SRAM, 1: matched-filter SRAM
@@ -276,6 +277,7 @@
       frame_drop <= 1'b0;
       frame_done <= 1'b0;
       frame_error <= 1'b0;
+      err_event <= 1'b0;
       beat_drop <= 1'b0;
       seed_cancel <= 1'b0;
     end else begin
@@ -283,6 +285,7 @@
       frame_drop <= drop_frame;
       frame_done <= last_granted;
       frame_error <= drop_frame | bad_header;
+      err_event <= bad_header | (drop_frame & (in_first | in_last));
       beat_drop <= transfer & (state == WAITING) & !in_first;
       seed_cancel <= drop_frame & seed_owned;
     end
