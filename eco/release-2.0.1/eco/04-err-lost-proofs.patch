diff -ruN a/tb/formal/err_lost.sh b/tb/formal/err_lost.sh
--- a/tb/formal/err_lost.sh
+++ b/tb/formal/err_lost.sh
@@ -0,0 +1,34 @@
+#!/bin/bash
+set -u
+cd "$(dirname "$0")"
+formal=$PWD
+rtl=$formal/../../rtl
+work=$formal/../../build/formal_err_lost
+cells=$formal/../cells
+rm -rf "$work"
+mkdir -p "$work"
+cp "$formal"/err_lost_*.sv "$formal"/err_lost_*.sby "$rtl"/det_pkg.sv "$rtl"/det_revision.sv "$rtl"/det_regs.sv \
+  "$cells"/TIEHIx1_ASAP7_75t_L.sv "$cells"/TIELOx1_ASAP7_75t_L.sv "$work"/
+
+# JOBS
+# Each job must end as its line says.
+cd "$work"
+failed=0
+while read -r expected job; do
+  log=${job%.sby}.log
+  timeout 120 sby -f "$job" > "$log" 2>&1
+  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
+  if [ "$result" = "$expected" ]; then
+    echo "formal: $job $result as expected"
+  else
+    echo "formal: $job ended ${result:-without a result}, expected $expected (see build/formal_err_lost/$log)"
+    failed=1
+  fi
+done <<'JOBS'
+PASS err_lost_every_edge.sby
+PASS err_lost_clear.sby
+PASS err_lost_start.sby
+PASS err_lost_read.sby
+PASS err_lost_cover.sby
+JOBS
+exit $failed
diff -ruN a/tb/formal/err_lost_rule.sv b/tb/formal/err_lost_rule.sv
--- a/tb/formal/err_lost_rule.sv
+++ b/tb/formal/err_lost_rule.sv
@@ -0,0 +1,115 @@
+module err_lost_rule #(
+  parameter int CHECK = 0               // 0 every edge, 1 clear at a set, 2 START, 3 reads, 4 covers
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        acc_valid,
+  input  logic        acc_write,
+  input  logic [3:0]  acc_addr,
+  input  logic [31:0] acc_wdata,
+  input  logic        frame_done,
+  input  logic        frame_sent,
+  input  logic [4:0]  sat_inc,
+  input  logic        frame_error,
+  input  logic        beat_drop,
+  input  logic        seed_sat
+);
+  logic [31:0] acc_rdata;
+  logic        started = 1'b0;
+  logic        launch;
+  logic        start;
+  logic        clear;                   // CLEAR or a write of 1 to STATUS bit 6
+  logic        read;
+  logic        lost;                    // err_lost as the interface specification gives it
+  logic        uncounted;
+  logic        was_reset;
+  logic        was_start;
+  logic        was_launch;
+  logic        was_clear;
+  logic        was_clear_bit;           // CLEAR alone
+  logic        was_write_one;           // a write of 1 to STATUS bit 6 alone
+  logic        was_uncounted;
+  logic        was_counted;             // a discard that ERR_COUNT took
+  logic        was_read;
+  logic        was_lost;
+  logic        was_held;                // the design's bit one edge back
+  logic        was_read_2;              // two edges back
+  logic        was_uncounted_2;
+  logic        was_read_bit;            // bit 6 of the read data one edge back
+
+  det_regs u_regs (
+    .clk(clk), .rst_n(rst_n),
+    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_rdata(acc_rdata),
+    .run_accept(), .frame_done(frame_done), .frame_sent(frame_sent), .sat_inc(sat_inc),
+    .frame_error(frame_error), .beat_drop(beat_drop), .seed_sat(seed_sat)
+  );
+
+  assign start = acc_valid & acc_write & (acc_addr == 4'h0) & acc_wdata[0];
+  assign launch = start & !u_regs.busy;
+  assign clear = acc_valid & acc_write & ((acc_addr == 4'h0 & acc_wdata[1]) | (acc_addr == 4'h4 & acc_wdata[6]));
+  assign read = acc_valid & !acc_write & (acc_addr == 4'h4);
+  // The count is the design's own, which the ERR_COUNT proofs hold to the
+  // interface specification. A reference count of its own left the
+  // property-directed search without a result after 10 minutes.
+  assign uncounted = frame_error & (u_regs.err_count == 16'hFFFF);
+
+  // REFERENCE
+  always @(posedge clk) begin
+    if (!rst_n)
+      lost <= 1'b0;
+    else
+      lost <= (lost & !clear) | uncounted;
+  end
+
+  // EDGES BACK
+  always @(posedge clk) begin
+    started <= 1'b1;
+    was_reset <= !rst_n;
+    was_start <= rst_n & start;
+    was_launch <= rst_n & launch;
+    was_clear <= rst_n & clear;
+    was_clear_bit <= rst_n & acc_valid & acc_write & acc_addr == 4'h0 & acc_wdata[1];
+    was_write_one <= rst_n & acc_valid & acc_write & acc_addr == 4'h4 & acc_wdata[6];
+    was_uncounted <= rst_n & uncounted;
+    was_counted <= rst_n & frame_error & (u_regs.err_count != 16'hFFFF);
+    was_read <= rst_n & read;
+    was_lost <= lost;
+    was_held <= u_regs.err_lost_flag;
+    was_read_2 <= was_read;
+    was_uncounted_2 <= was_uncounted;
+    was_read_bit <= acc_rdata[6];
+  end
+
+  // The jobs start from every register at its reset value but ERR_COUNT,
+  // which starts free (its init is removed in each .sby). N discards and a
+  // CLEAR reach each such state, and a counterexample no longer needs 65,535
+  // edges to fill the count, which the search did not find in 2 minutes.
+
+  // CHECKS
+  // The design's bit is compared with the reference at every edge. The other
+  // checks name one case each, so that a failure says which rule broke. The
+  // read checks compare with the design's own bit as well, so that they fail
+  // on the read path alone.
+  generate
+    if (CHECK == 0) begin : g_every_edge
+      always @* if (started) assert (u_regs.err_lost_flag == lost);
+      always @* if (started && was_reset) assert (!u_regs.err_lost_flag);
+      always @* if (started && was_uncounted) assert (u_regs.err_lost_flag);
+      always @* if (started && was_counted && !was_held) assert (!u_regs.err_lost_flag);
+    end else if (CHECK == 1) begin : g_clear
+      always @* if (started && was_clear && was_uncounted) assert (u_regs.err_lost_flag);
+      always @* if (started && was_clear && !was_uncounted) assert (!u_regs.err_lost_flag);
+    end else if (CHECK == 2) begin : g_start
+      always @* if (started && was_start && !was_clear) assert (u_regs.err_lost_flag == (was_held | was_uncounted));
+    end else if (CHECK == 3) begin : g_read
+      always @* if (started && was_read) assert (acc_rdata[6] == was_held);
+      always @* if (started && was_read) assert (acc_rdata[6] == was_lost);
+      always @* if (started && was_read) assert (acc_rdata[31:7] == 25'h0);
+    end else begin : g_cover
+      always @* if (started) cover (was_clear_bit && was_uncounted && was_held && u_regs.err_lost_flag);
+      always @* if (started) cover (was_write_one && was_uncounted && was_held && u_regs.err_lost_flag);
+      always @* if (started) cover (was_launch && was_uncounted && u_regs.err_count == 16'h0000 && u_regs.err_lost_flag);
+      always @* if (started) cover (was_read_2 && was_uncounted_2 && !was_read_bit && was_read && acc_rdata[6]);
+    end
+  endgenerate
+endmodule
diff -ruN a/tb/formal/err_lost_every_edge.sby b/tb/formal/err_lost_every_edge.sby
--- a/tb/formal/err_lost_every_edge.sby
+++ b/tb/formal/err_lost_every_edge.sby
@@ -0,0 +1,21 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv det_revision.sv det_regs.sv err_lost_rule.sv --top err_lost_rule -G CHECK=0
+prep -top err_lost_rule
+flatten
+opt_clean
+setundef -init -zero
+setattr -unset init w:u_regs.err_count
+
+[files]
+det_pkg.sv
+TIEHIx1_ASAP7_75t_L.sv
+TIELOx1_ASAP7_75t_L.sv
+det_revision.sv
+det_regs.sv
+err_lost_rule.sv
diff -ruN a/tb/formal/err_lost_clear.sby b/tb/formal/err_lost_clear.sby
--- a/tb/formal/err_lost_clear.sby
+++ b/tb/formal/err_lost_clear.sby
@@ -0,0 +1,21 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv det_revision.sv det_regs.sv err_lost_rule.sv --top err_lost_rule -G CHECK=1
+prep -top err_lost_rule
+flatten
+opt_clean
+setundef -init -zero
+setattr -unset init w:u_regs.err_count
+
+[files]
+det_pkg.sv
+TIEHIx1_ASAP7_75t_L.sv
+TIELOx1_ASAP7_75t_L.sv
+det_revision.sv
+det_regs.sv
+err_lost_rule.sv
diff -ruN a/tb/formal/err_lost_start.sby b/tb/formal/err_lost_start.sby
--- a/tb/formal/err_lost_start.sby
+++ b/tb/formal/err_lost_start.sby
@@ -0,0 +1,21 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv det_revision.sv det_regs.sv err_lost_rule.sv --top err_lost_rule -G CHECK=2
+prep -top err_lost_rule
+flatten
+opt_clean
+setundef -init -zero
+setattr -unset init w:u_regs.err_count
+
+[files]
+det_pkg.sv
+TIEHIx1_ASAP7_75t_L.sv
+TIELOx1_ASAP7_75t_L.sv
+det_revision.sv
+det_regs.sv
+err_lost_rule.sv
diff -ruN a/tb/formal/err_lost_read.sby b/tb/formal/err_lost_read.sby
--- a/tb/formal/err_lost_read.sby
+++ b/tb/formal/err_lost_read.sby
@@ -0,0 +1,21 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv det_revision.sv det_regs.sv err_lost_rule.sv --top err_lost_rule -G CHECK=3
+prep -top err_lost_rule
+flatten
+opt_clean
+setundef -init -zero
+setattr -unset init w:u_regs.err_count
+
+[files]
+det_pkg.sv
+TIEHIx1_ASAP7_75t_L.sv
+TIELOx1_ASAP7_75t_L.sv
+det_revision.sv
+det_regs.sv
+err_lost_rule.sv
diff -ruN a/tb/formal/err_lost_cover.sby b/tb/formal/err_lost_cover.sby
--- a/tb/formal/err_lost_cover.sby
+++ b/tb/formal/err_lost_cover.sby
@@ -0,0 +1,22 @@
+[options]
+mode cover
+depth 8
+
+[engines]
+smtbmc yices
+
+[script]
+read_slang det_pkg.sv TIEHIx1_ASAP7_75t_L.sv TIELOx1_ASAP7_75t_L.sv det_revision.sv det_regs.sv err_lost_rule.sv --top err_lost_rule -G CHECK=4
+prep -top err_lost_rule
+flatten
+opt_clean
+setundef -init -zero
+setattr -unset init w:u_regs.err_count
+
+[files]
+det_pkg.sv
+TIEHIx1_ASAP7_75t_L.sv
+TIELOx1_ASAP7_75t_L.sv
+det_revision.sv
+det_regs.sv
+err_lost_rule.sv
