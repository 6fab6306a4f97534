diff -ruN a/tb/det_tb_env.sv b/tb/det_tb_env.sv
--- a/tb/det_tb_env.sv
+++ b/tb/det_tb_env.sv
@@ -40,7 +40,7 @@
   localparam int APPLY_PASSES = (12 + ROWS - 1) / ROWS;
   localparam int PAIR_CYCLES = 8 * (12 * PRODUCT_PASSES + 2 * APPLY_PASSES);
   localparam int SEED_CYCLES = 80;
-  localparam bit [31:0] ID_VALUE = 32'h5A0D_0000 | NUM_TILES;
+  localparam bit [31:0] ID_VALUE = 32'h5A0D_0100 | NUM_TILES;
   localparam int SLACK_CYCLES = 24;
   localparam int ERROR_LIMIT = 40;
   localparam int ACCESS_CYCLES = 8;
@@ -57,6 +57,7 @@
   localparam bit [3:0] SAT_COUNT = 4'h3;
   localparam bit [3:0] STATUS = 4'h4;
   localparam bit [3:0] ID = 4'h5;
+  localparam bit [3:0] ERR_COUNT = 4'h6;
 
   localparam bit [31:0] START = 32'h1;
   localparam bit [31:0] CLEAR = 32'h2;
@@ -81,7 +82,7 @@
     seed = 1;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
-    watchdog_ns = test_name == "xfer_reset" ? 400000.0 : 60000.0;
+    watchdog_ns = test_name == "xfer_reset" ? 400000.0 : test_name == "framing" ? 200000.0 : 60000.0;
     start_random = $test$plusargs("start=random");
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cfg_offset_ps=%d", cfg_offset_ps));
@@ -156,6 +157,9 @@
   field_model seed_sat_field;
   count_model rb_done_count;
   count_model sat_count;
+  count_model err_count;
+  longint     err_read_low;              // range of the last ERR_COUNT read
+  longint     err_read_high;
 
   class frame_record;
     beat_t       beats [49];
@@ -176,6 +180,7 @@
     seed_sat_field.reset(0, t_lo, t_hi);
     rb_done_count.clear();
     sat_count.clear();
+    err_count.clear();
   endfunction
 
   // CLOCKS
@@ -332,6 +337,7 @@
   field_change gram_seed_change;
   bit          header_was_bad;
   int          discard_beats;            // beats taken since a bad header
+  longint      error_event_ps;           // beat of the last frame_error event
   frame_record expected_frames [$];
 
   function automatic bit header_bad(beat_t header);
@@ -350,8 +356,15 @@
     return rb;
   endfunction
 
+  // A frame cut short by a bad header and the header itself are one event.
   function automatic void frame_bad(longint t);
+    frame_error_field.forget(read_horizon(t));
     frame_error_field.set(1, t, t + SLACK_CYCLES * period_ps);
+    if (t != error_event_ps) begin
+      err_count.settle(read_horizon(t));
+      void'(err_count.add(1, t, t + SLACK_CYCLES * period_ps));
+    end
+    error_event_ps = t;
     if (gram_seed_change != null) begin
       // the seed of a discarded frame may or may not run
       gram_seed_change.add(0);
@@ -637,6 +650,12 @@
         values.push_back(ID_VALUE);
         check_value("ID", data, values);
       end
+      ERR_COUNT: begin
+        if (data[31:16] != 0)
+          fail($sformatf("ERR_COUNT read %h, bits 31:16 set", data));
+        check_count("ERR_COUNT", data, err_count, a, b);
+        err_count.range(a, b, err_read_low, err_read_high);
+      end
       default: begin
         values.push_back(0);
         check_value($sformatf("register %h", address), data, values);
@@ -644,6 +663,11 @@
     endcase
   endfunction
 
+  // The earliest time that a read still to be checked can start from.
+  function automatic longint read_horizon(longint t);
+    return access_state == ACCESS_WAIT_ACK && access_start_ps < t ? access_start_ps : t;
+  endfunction
+
   // Decided when the request is raised, since the run may start at any
   // core_clk edge before the acknowledge.
   function automatic void start_requested();
@@ -656,6 +680,7 @@
     run_length = length;
     run_accepted = 0;
     run_sent = 0;
+    err_count.clear();
     run_busy = length != 0;
     accept_open = length != 0;
   endfunction
@@ -1186,7 +1211,7 @@
   endtask
 
   task automatic check_registers();
-    for (int address = 0; address <= 5; address++)
+    for (int address = 0; address <= 6; address++)
       read_check(4'(address));
   endtask
 
@@ -1401,6 +1426,105 @@
     read_check(STATUS);
     write_reg(STATUS, 32'hFFFF_FFC0);
     read_check(STATUS);
+
+    discard_counts();
+    discard_saturation();
+  endtask
+
+  // ERR_COUNT
+
+  localparam int SATURATING_HEADERS = 65600;
+  localparam beat_t BAD_CODE_HEADER = 64'hC200_0000_0000_0000;
+
+  task automatic expect_err_count(string after, int unsigned expected);
+    bit [31:0] data;
+    if (err_count.total() != expected)
+      fail($sformatf("bench: ERR_COUNT model holds %0d after %s, expected %0d", err_count.total(), after, expected));
+    wait_core(SLACK_CYCLES);
+    read_reg(ERR_COUNT, data);
+    if (data != expected)
+      fail($sformatf("ERR_COUNT after %s read %0d, expected %0d", after, data, expected));
+  endtask
+
+  // One kind at a time, each followed by a good frame so that the read comes
+  // after the discard has been counted.
+  task automatic discard_counts();
+    ingress_gap_percent = 0;
+    start_run(4);
+    expect_err_count("START", 0);
+
+    push_frame(rb_maker::random_rb(8'hD0), 41, 40);
+    send_random(1);
+    wait_accepted(1, 4000);
+    expect_err_count("a short frame", 1);
+
+    push_frame(rb_maker::random_rb(8'hD1), 82, 81);
+    send_random(1);
+    wait_accepted(2, 4000);
+    expect_err_count("a long frame", 2);
+
+    push_frame(rb_maker::random_rb(8'hD2), 81, 80, 64'h0100_0000_0000_0000);
+    send_random(1);
+    wait_accepted(3, 4000);
+    expect_err_count("a bad header", 3);
+
+    push_frame(rb_maker::random_rb(8'hD3), 30, 80);
+    push_frame(rb_maker::random_rb(8'hD4), 81, 80, 64'h0000_0000_0001_0000);
+    send_random(1);
+    wait_run_end(6000);
+    expect_err_count("a frame cut by a bad header", 4);
+  endtask
+
+  // Back-to-back bad headers are one event a beat. ERR_COUNT is read all
+  // through the burst, and START is written once in the middle of it. The
+  // burst goes on for some reads after the count has reached 0xFFFF.
+  task automatic discard_saturation();
+    bit [31:0] data;
+    bit [31:0] before_start;
+    bit [31:0] after_start;
+    int reads = 0;
+    int reads_between = 0;
+    bit start_written = 1'b0;
+    ingress_gap_percent = 0;
+    start_run(1);
+    repeat (SATURATING_HEADERS)
+      push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
+    send_random(1);
+
+    while (ingress_queue.size() > 81) begin
+      read_reg(ERR_COUNT, data);
+      if (data < err_read_low || data > err_read_high)
+        fail($sformatf("ERR_COUNT read %0d during a burst of discards, expected %0d to %0d", data, err_read_low,
+                       err_read_high));
+      reads++;
+      if (data > 0 && data < 32'hFFFF)
+        reads_between++;
+      if (!start_written && ingress_queue.size() < SATURATING_HEADERS / 2) begin
+        read_reg(ERR_COUNT, before_start);
+        write_reg(CTRL, START);
+        read_reg(ERR_COUNT, after_start);
+        read_check(STATUS);
+        if (after_start < before_start)
+          fail($sformatf("ERR_COUNT fell from %0d to %0d across a START written while busy", before_start,
+                         after_start));
+        if (ingress_queue.size() < 1000)
+          fail("bench: the discards ended before START was written");
+        start_written = 1'b1;
+      end
+    end
+    wait_run_end(4000);
+    expect_err_count($sformatf("%0d bad headers", SATURATING_HEADERS), 32'hFFFF);
+    read_check(STATUS);
+    $display("ERR_COUNT: %0d reads during %0d discards, %0d of them between 0 and 65535", reads, SATURATING_HEADERS,
+             reads_between);
+    if (!start_written || reads_between < 100)
+      fail($sformatf("bench: %0d of %0d reads fell inside the burst of discards", reads_between, reads));
+
+    start_run(1);
+    expect_err_count("START", 0);
+    send_random(1);
+    wait_run_end(4000);
+    check_registers();
   endtask
 
   task automatic test_arith();
@@ -1991,6 +2115,7 @@
     seed_sat_field = new("seed_sat", 0);
     rb_done_count = new("RB_DONE", 64'hFFFF);
     sat_count = new("SAT_COUNT", 64'hFFFF_FFFF);
+    err_count = new("ERR_COUNT", 64'hFFFF);
     errors = 0;
     checking = 1'b0;
     core_edges = 0;
@@ -2011,6 +2136,7 @@
     gram_seed_change = null;
     header_was_bad = 1'b0;
     discard_beats = 0;
+    error_event_ps = -1;
     discard_check = 1'b0;
     discard_cycles_checked = 0;
     egress_beat = 0;
diff -ruN a/tb/det_tb_status_pkg.sv b/tb/det_tb_status_pkg.sv
--- a/tb/det_tb_status_pkg.sv
+++ b/tb/det_tb_status_pkg.sv
@@ -88,6 +88,23 @@
       return entry;
     endfunction
 
+    // Drops the changes that every read from the horizon on sees as landed,
+    // except the last of them, so that a long burst of events stays cheap.
+    // Every later read or change must start at or after the horizon.
+    function void forget(longint horizon);
+      int last_landed = -1;
+      field_change kept[$];
+      foreach (history[i])
+        if (history[i].t_hi <= horizon)
+          last_landed = i;
+      if (last_landed <= 0)
+        return;
+      foreach (history[i])
+        if (i >= last_landed || history[i].t_hi > horizon)
+          kept.push_back(history[i]);
+      history = kept;
+    endfunction
+
     function bit certain(longint now, output int unsigned value);
       int unsigned values[$];
       allowed(now, now, values);
@@ -147,6 +164,29 @@
         high = limit;
     endfunction
 
+    // Folds the parts that every read from the horizon on counts as landed
+    // into one, as forget does for a field.
+    function void settle(longint horizon);
+      count_part landed = null;
+      count_part kept[$];
+      foreach (parts[i])
+        if (parts[i].t_hi <= horizon) begin
+          if (landed == null)
+            landed = new(parts[i].t_lo, parts[i].t_hi, 0);
+          landed.amount += parts[i].amount;
+          if (parts[i].t_lo < landed.t_lo)
+            landed.t_lo = parts[i].t_lo;
+          if (parts[i].t_hi > landed.t_hi)
+            landed.t_hi = parts[i].t_hi;
+        end else begin
+          kept.push_back(parts[i]);
+        end
+      if (landed == null)
+        return;
+      kept.push_front(landed);
+      parts = kept;
+    endfunction
+
     function longint total();
       longint sum = 0;
       foreach (parts[i])
diff -ruN a/tb/formal/err_count.sh b/tb/formal/err_count.sh
--- a/tb/formal/err_count.sh
+++ b/tb/formal/err_count.sh
@@ -0,0 +1,31 @@
+#!/bin/bash
+set -u
+cd "$(dirname "$0")"
+formal=$PWD
+rtl=$formal/../../rtl
+work=$formal/../../build/formal_err_count
+rm -rf "$work"
+mkdir -p "$work"
+cp "$formal"/err_count_*.sv "$formal"/err_count_*.sby "$rtl"/det_pkg.sv "$rtl"/det_regs.sv "$work"/
+
+# JOBS
+# Each job must end as its line says.
+cd "$work"
+failed=0
+while read -r expected job; do
+  log=${job%.sby}.log
+  timeout 600 sby -f "$job" > "$log" 2>&1
+  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$log" | tail -1)
+  if [ "$result" = "$expected" ]; then
+    echo "formal: $job $result as expected"
+  else
+    echo "formal: $job ended ${result:-without a result}, expected $expected (see build/formal_err_count/$log)"
+    failed=1
+  fi
+done <<'JOBS'
+PASS err_count_start.sby
+PASS err_count_read.sby
+PASS err_count_every_read.sby
+PASS err_count_cover.sby
+JOBS
+exit $failed
diff -ruN a/tb/formal/err_count_rule.sv b/tb/formal/err_count_rule.sv
--- a/tb/formal/err_count_rule.sv
+++ b/tb/formal/err_count_rule.sv
@@ -0,0 +1,81 @@
+module err_count_rule #(
+  parameter int CHECK = 0               // 0 START, 1 read at an increment, 2 every read, 3 covers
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
+  logic        read;
+  logic [15:0] count;                   // ERR_COUNT as the interface specification gives it
+  logic        was_launch;
+  logic        was_launch_2;              // two edges back
+  logic        was_error;
+  logic        was_read;
+  logic        was_counted;
+  logic [15:0] was_count;
+  logic [15:0] was_held;                 // the design's count one edge back
+
+  det_regs u_regs (
+    .clk(clk), .rst_n(rst_n),
+    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_rdata(acc_rdata),
+    .run_accept(), .frame_done(frame_done), .frame_sent(frame_sent), .sat_inc(sat_inc),
+    .frame_error(frame_error), .beat_drop(beat_drop), .seed_sat(seed_sat)
+  );
+
+  assign launch = acc_valid & acc_write & (acc_addr == 4'h0) & acc_wdata[0] & !u_regs.busy;
+  assign read = acc_valid & !acc_write & (acc_addr == 4'h6);
+
+  // REFERENCE COUNT
+  always @(posedge clk) begin
+    if (!rst_n)
+      count <= 16'h0000;
+    else if (launch)
+      count <= 16'h0000;
+    else if (frame_error && count != 16'hFFFF)
+      count <= count + 16'h0001;
+  end
+
+  // ONE EDGE BACK
+  always @(posedge clk) begin
+    started <= 1'b1;
+    was_launch <= rst_n & launch;
+    was_launch_2 <= was_launch;
+    was_error <= rst_n & frame_error;
+    was_read <= rst_n & read;
+    was_counted <= rst_n & frame_error & !launch;
+    was_count <= count;
+    was_held <= u_regs.err_count;
+  end
+
+  always @(posedge clk) if (!started) assume (!rst_n);
+
+  // CHECKS
+  // A read performed at an edge returns the count held before that edge. The
+  // read check compares with the design's own count, so that it fails on the
+  // read path alone; every read is compared with the reference count.
+  generate
+    if (CHECK == 0) begin : g_start
+      always @* if (started && was_launch) assert (u_regs.err_count == 16'h0000);
+      always @* if (started && was_read && was_launch_2) assert (acc_rdata == 32'h0000_0000);
+    end else if (CHECK == 1) begin : g_read
+      always @* if (started && was_read && was_counted) assert (acc_rdata == {16'h0000, was_held});
+    end else if (CHECK == 2) begin : g_every_read
+      always @* if (started && was_read) assert (acc_rdata == {16'h0000, was_count});
+    end else begin : g_cover
+      always @* if (started) cover (was_launch && was_error && was_count != 16'h0000 && u_regs.err_count == 16'h0000);
+      always @* if (started) cover (was_read && was_counted && count != was_count && acc_rdata == {16'h0000, was_count});
+    end
+  endgenerate
+endmodule
diff -ruN a/tb/formal/err_count_start.sby b/tb/formal/err_count_start.sby
--- a/tb/formal/err_count_start.sby
+++ b/tb/formal/err_count_start.sby
@@ -0,0 +1,17 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv det_regs.sv err_count_rule.sv --top err_count_rule -G CHECK=0
+prep -top err_count_rule
+flatten
+opt_clean
+setundef -init -zero
+
+[files]
+det_pkg.sv
+det_regs.sv
+err_count_rule.sv
diff -ruN a/tb/formal/err_count_read.sby b/tb/formal/err_count_read.sby
--- a/tb/formal/err_count_read.sby
+++ b/tb/formal/err_count_read.sby
@@ -0,0 +1,17 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv det_regs.sv err_count_rule.sv --top err_count_rule -G CHECK=1
+prep -top err_count_rule
+flatten
+opt_clean
+setundef -init -zero
+
+[files]
+det_pkg.sv
+det_regs.sv
+err_count_rule.sv
diff -ruN a/tb/formal/err_count_every_read.sby b/tb/formal/err_count_every_read.sby
--- a/tb/formal/err_count_every_read.sby
+++ b/tb/formal/err_count_every_read.sby
@@ -0,0 +1,17 @@
+[options]
+mode prove
+
+[engines]
+abc pdr
+
+[script]
+read_slang det_pkg.sv det_regs.sv err_count_rule.sv --top err_count_rule -G CHECK=2
+prep -top err_count_rule
+flatten
+opt_clean
+setundef -init -zero
+
+[files]
+det_pkg.sv
+det_regs.sv
+err_count_rule.sv
diff -ruN a/tb/formal/err_count_cover.sby b/tb/formal/err_count_cover.sby
--- a/tb/formal/err_count_cover.sby
+++ b/tb/formal/err_count_cover.sby
@@ -0,0 +1,18 @@
+[options]
+mode cover
+depth 12
+
+[engines]
+smtbmc yices
+
+[script]
+read_slang det_pkg.sv det_regs.sv err_count_rule.sv --top err_count_rule -G CHECK=3
+prep -top err_count_rule
+flatten
+opt_clean
+setundef -init -zero
+
+[files]
+det_pkg.sv
+det_regs.sv
+err_count_rule.sv
