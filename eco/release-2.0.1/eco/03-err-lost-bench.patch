diff -ruN a/tb/det_tb_env.sv b/tb/det_tb_env.sv
--- a/tb/det_tb_env.sv
+++ b/tb/det_tb_env.sv
@@ -40,7 +40,7 @@
   localparam int APPLY_PASSES = (12 + ROWS - 1) / ROWS;
   localparam int PAIR_CYCLES = 8 * (12 * PRODUCT_PASSES + 2 * APPLY_PASSES);
   localparam int SEED_CYCLES = 80;
-  localparam bit [7:0] ID_REVISION = 8'h02;
+  localparam bit [7:0] ID_REVISION = 8'h03;
   localparam bit [31:0] ID_VALUE = {16'h5A0D, ID_REVISION, 8'(NUM_TILES)};
   localparam int SLACK_CYCLES = 24;
   localparam int ERROR_LIMIT = 40;
@@ -169,11 +169,13 @@
   field_model beat_drop_field;
   field_model start_ignored_field;
   field_model seed_sat_field;
+  field_model err_lost_field;
   count_model rb_done_count;
   count_model sat_count;
   count_model err_count;
   longint     err_read_low;              // range of the last ERR_COUNT read
   longint     err_read_high;
+  longint     err_full_until_ps;         // a START that clears ERR_COUNT from 0xFFFF may land until then
 
   class frame_record;
     beat_t       beats [49];
@@ -192,6 +194,8 @@
     beat_drop_field.reset(0, t_lo, t_hi);
     start_ignored_field.reset(0, t_lo, t_hi);
     seed_sat_field.reset(0, t_lo, t_hi);
+    err_lost_field.reset(0, t_lo, t_hi);
+    err_full_until_ps = -1;
     rb_done_count.clear();
     sat_count.clear();
     err_count.clear();
@@ -371,11 +375,18 @@
   endfunction
 
   // A frame cut short by a bad header and the header itself are one event.
+  // An event that finds ERR_COUNT at 0xFFFF goes uncounted and sets
+  // err_lost. While a START that clears a full count may still land, the
+  // event may go either way.
   function automatic void frame_bad(longint t);
     frame_error_field.forget(read_horizon(t));
     frame_error_field.set(1, t, t + SLACK_CYCLES * period_ps);
     if (t != error_event_ps) begin
       err_count.settle(read_horizon(t));
+      if (err_count.total() == err_count.limit || t <= err_full_until_ps) begin
+        err_lost_field.forget(read_horizon(t));
+        err_lost_field.set(1, t, t + SLACK_CYCLES * period_ps, err_count.total() != err_count.limit);
+      end
       void'(err_count.add(1, t, t + SLACK_CYCLES * period_ps));
     end
     error_event_ps = t;
@@ -651,14 +662,15 @@
       RB_DONE: check_count("RB_DONE", data, rb_done_count, a, b);
       SAT_COUNT: check_count("SAT_COUNT", data, sat_count, a, b);
       STATUS: begin
-        if (data[31:6] != 0)
-          fail($sformatf("STATUS read %h, bits 31:6 set", data));
+        if (data[31:7] != 0)
+          fail($sformatf("STATUS read %h, bits 31:7 set", data));
         check_bit("busy", data[0], busy_field, a, b);
         check_bit("done", data[1], done_field, a, b);
         check_bit("frame_error", data[2], frame_error_field, a, b);
         check_bit("beat_drop", data[3], beat_drop_field, a, b);
         check_bit("start_ignored", data[4], start_ignored_field, a, b);
         check_bit("seed_sat", data[5], seed_sat_field, a, b);
+        check_bit("err_lost", data[6], err_lost_field, a, b);
       end
       ID: begin
         values.push_back(ID_VALUE);
@@ -694,6 +706,8 @@
     run_length = length;
     run_accepted = 0;
     run_sent = 0;
+    if (err_count.total() == err_count.limit)
+      err_full_until_ps = NEVER;
     err_count.clear();
     run_busy = length != 0;
     accept_open = length != 0;
@@ -711,6 +725,8 @@
           start_ignored_field.set(0, a, b);
         if (data[5])
           seed_sat_field.set(0, a, b);
+        if (data[6])
+          err_lost_field.set(0, a, b);
       end
       CTRL: begin
         if (data[1]) begin
@@ -718,11 +734,14 @@
           beat_drop_field.set(0, a, b);
           start_ignored_field.set(0, a, b);
           seed_sat_field.set(0, a, b);
+          err_lost_field.set(0, a, b);
         end
         if (data[0]) begin
           if (access_core_reset)
             start_requested();
           if (access_start_acts) begin
+            if (err_full_until_ps == NEVER)
+              err_full_until_ps = b;
             rb_done_count.clear();
             sat_count.clear();
             busy_field.set(1, a, b);
@@ -1583,6 +1602,7 @@
   // ERR_COUNT
 
   localparam int SATURATING_HEADERS = 65600;
+  localparam int ERR_COUNT_FULL = 32'hFFFF;
   localparam beat_t BAD_CODE_HEADER = 64'hC200_0000_0000_0000;
 
   task automatic expect_err_count(string after, int unsigned expected);
@@ -1626,7 +1646,8 @@
 
   // Back-to-back bad headers are one event a beat. ERR_COUNT is read all
   // through the burst, and START is written once in the middle of it. The
-  // burst goes on for some reads after the count has reached 0xFFFF.
+  // burst stops where the count reaches 0xFFFF, and single bad headers then
+  // set err_lost between its clears.
   task automatic discard_saturation();
     bit [31:0] data;
     bit [31:0] before_start;
@@ -1636,19 +1657,18 @@
     bit start_written = 1'b0;
     ingress_gap_percent = 0;
     start_run(1);
-    repeat (SATURATING_HEADERS)
+    repeat (ERR_COUNT_FULL)
       push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
-    send_random(1);
 
-    while (ingress_queue.size() > 81) begin
+    while (ingress_queue.size() > 0) begin
       read_reg(ERR_COUNT, data);
       if (data < err_read_low || data > err_read_high)
         fail($sformatf("ERR_COUNT read %0d during a burst of discards, expected %0d to %0d", data, err_read_low,
                        err_read_high));
       reads++;
-      if (data > 0 && data < 32'hFFFF)
+      if (data > 0 && data < ERR_COUNT_FULL)
         reads_between++;
-      if (!start_written && ingress_queue.size() < SATURATING_HEADERS / 2) begin
+      if (!start_written && ingress_queue.size() < ERR_COUNT_FULL / 2) begin
         read_reg(ERR_COUNT, before_start);
         write_reg(CTRL, START);
         read_reg(ERR_COUNT, after_start);
@@ -1661,19 +1681,68 @@
         start_written = 1'b1;
       end
     end
-    wait_run_end(4000);
-    expect_err_count($sformatf("%0d bad headers", SATURATING_HEADERS), 32'hFFFF);
-    read_check(STATUS);
-    $display("ERR_COUNT: %0d reads during %0d discards, %0d of them between 0 and 65535", reads, SATURATING_HEADERS,
+    expect_err_count($sformatf("%0d bad headers", ERR_COUNT_FULL), ERR_COUNT_FULL);
+    expect_err_lost("ERR_COUNT reached 0xFFFF", 1'b0);
+    $display("ERR_COUNT: %0d reads during %0d discards, %0d of them between 0 and 65535", reads, ERR_COUNT_FULL,
              reads_between);
     if (!start_written || reads_between < 100)
       fail($sformatf("bench: %0d of %0d reads fell inside the burst of discards", reads_between, reads));
 
+    lost_event();
+    expect_err_lost("the first uncounted event", 1'b1);
+    expect_err_count("the first uncounted event", ERR_COUNT_FULL);
+    write_reg(CTRL, CLEAR);
+    expect_err_lost("CLEAR", 1'b0);
+    lost_event();
+    expect_err_lost("an uncounted event after CLEAR", 1'b1);
+    write_reg(STATUS, 32'hFFFF_FFBF);
+    expect_err_lost("a write of STATUS with bit 6 at 0", 1'b1);
+    write_reg(RB_COUNT, 32'h40);
+    expect_err_lost("a write of 0x40 to RB_COUNT", 1'b1);
+    expect_err_lost("a write of 0x40 to RB_COUNT and a read", 1'b1);
+    write_reg(RB_COUNT, 1);
+    write_reg(STATUS, 32'h40);
+    expect_err_lost("a write of 1 to bit 6", 1'b0);
+
+    // the rest of the burst, then START while busy
+    repeat (SATURATING_HEADERS - ERR_COUNT_FULL - 2)
+      push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
+    wait (ingress_queue.size() == 0);
+    expect_err_count($sformatf("%0d bad headers", SATURATING_HEADERS), ERR_COUNT_FULL);
+    expect_err_lost($sformatf("%0d bad headers", SATURATING_HEADERS), 1'b1);
+    write_reg(CTRL, START);
+    expect_err_lost("a START written while busy", 1'b1);
+    send_random(1);
+    wait_run_end(4000);
+    read_check(STATUS);
+
     start_run(1);
     expect_err_count("START", 0);
+    expect_err_lost("a START that begins a run", 1'b1);
     send_random(1);
     wait_run_end(4000);
     check_registers();
+
+    assert_core_reset();
+    hold_core_reset();
+    expect_err_lost("a core reset", 1'b0);
+    check_registers();
+  endtask
+
+  task automatic lost_event();
+    push_beat(BAD_CODE_HEADER, 1'b1, 1'b0);
+    wait (ingress_queue.size() == 0);
+  endtask
+
+  task automatic expect_err_lost(string after, bit expected);
+    bit [31:0] data;
+    int unsigned modelled;
+    wait_core(SLACK_CYCLES);
+    if (!err_lost_field.certain(now_ps(), modelled) || modelled != expected)
+      fail($sformatf("bench: the err_lost model is not %0d after %s", expected, after));
+    read_reg(STATUS, data);
+    if (data[6] != expected)
+      fail($sformatf("STATUS.err_lost after %s read %b, expected %b", after, data[6], expected));
   endtask
 
   task automatic test_arith();
@@ -2349,7 +2418,7 @@
     check_registers();
     read_reg(STATUS, status);
     read_reg(SAT_COUNT, saturated);
-    if (status[5:2] != case_info[2][5:2] || saturated != case_info[3])
+    if (status[6:2] != case_info[2][6:2] || saturated != case_info[3])
       fail($sformatf("case %s: STATUS %h and SAT_COUNT %0d after the run, reference model %h and %0d", name, status,
                      saturated, case_info[2], case_info[3]));
     if (reference_frame != reference_count)
@@ -2409,6 +2478,8 @@
     beat_drop_field = new("beat_drop", 0);
     start_ignored_field = new("start_ignored", 0);
     seed_sat_field = new("seed_sat", 0);
+    err_lost_field = new("err_lost", 0);
+    err_full_until_ps = -1;
     rb_done_count = new("RB_DONE", 64'hFFFF);
     sat_count = new("SAT_COUNT", 64'hFFFF_FFFF);
     err_count = new("ERR_COUNT", 64'hFFFF);
