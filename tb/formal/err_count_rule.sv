module err_count_rule #(
  parameter int CHECK = 0               // 0 START, 1 read at an increment, 2 every read, 3 covers
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [3:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic        frame_done,
  input  logic        frame_sent,
  input  logic [4:0]  sat_inc,
  input  logic        frame_error,
  input  logic        beat_drop,
  input  logic        seed_sat
);
  logic [31:0] acc_rdata;
  logic        started = 1'b0;
  logic        launch;
  logic        read;
  logic [15:0] count;                   // ERR_COUNT as the interface specification gives it
  logic        was_launch;
  logic        was_launch_2;              // two edges back
  logic        was_error;
  logic        was_read;
  logic        was_counted;
  logic [15:0] was_count;
  logic [15:0] was_held;                 // the design's count one edge back

  det_regs u_regs (
    .clk(clk), .rst_n(rst_n),
    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata), .acc_rdata(acc_rdata),
    .run_accept(), .frame_done(frame_done), .frame_sent(frame_sent), .sat_inc(sat_inc),
    .frame_error(frame_error), .beat_drop(beat_drop), .seed_sat(seed_sat)
  );

  assign launch = acc_valid & acc_write & (acc_addr == 4'h0) & acc_wdata[0] & !u_regs.busy;
  assign read = acc_valid & !acc_write & (acc_addr == 4'h6);

  // REFERENCE COUNT
  always @(posedge clk) begin
    if (!rst_n)
      count <= 16'h0000;
    else if (launch)
      count <= 16'h0000;
    else if (frame_error && count != 16'hFFFF)
      count <= count + 16'h0001;
  end

  // ONE EDGE BACK
  always @(posedge clk) begin
    started <= 1'b1;
    was_launch <= rst_n & launch;
    was_launch_2 <= was_launch;
    was_error <= rst_n & frame_error;
    was_read <= rst_n & read;
    was_counted <= rst_n & frame_error & !launch;
    was_count <= count;
    was_held <= u_regs.err_count;
  end

  always @(posedge clk) if (!started) assume (!rst_n);

  // CHECKS
  // A read performed at an edge returns the count held before that edge. The
  // read check compares with the design's own count, so that it fails on the
  // read path alone; every read is compared with the reference count.
  generate
    if (CHECK == 0) begin : g_start
      always @* if (started && was_launch) assert (u_regs.err_count == 16'h0000);
      always @* if (started && was_read && was_launch_2) assert (acc_rdata == 32'h0000_0000);
    end else if (CHECK == 1) begin : g_read
      always @* if (started && was_read && was_counted) assert (acc_rdata == {16'h0000, was_held});
    end else if (CHECK == 2) begin : g_every_read
      always @* if (started && was_read) assert (acc_rdata == {16'h0000, was_count});
    end else begin : g_cover
      always @* if (started) cover (was_launch && was_error && was_count != 16'h0000 && u_regs.err_count == 16'h0000);
      always @* if (started) cover (was_read && was_counted && count != was_count && acc_rdata == {16'h0000, was_count});
    end
  endgenerate
endmodule
