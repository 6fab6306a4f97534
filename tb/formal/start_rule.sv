module start_rule #(
  parameter int CHECK = 0,              // 0 same buffer, 1 idle slot B, 2 ingress writes, 3 seed buffer, 4 covers
  parameter int NUM_TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic        run_accept,
  input  logic        wr_grant,
  input  logic        seed_end,         // the seed's last word is written in this cycle
  input  logic        drain_take,
  input  logic        drain_free
);
  localparam logic [1:0] INSIDE = 2'd1;
  localparam logic [1:0] FINISHING = 2'd3;
  localparam logic [1:0] IN_FILLING = 2'd1;
  localparam logic [1:0] IN_FULL = 2'd2;

  logic [1:0] fill_buf;
  logic       fill_free;
  logic       frame_begin, frame_drop, frame_done;
  logic [7:0] frame_exp, frame_tag;
  logic       wr_req, wr_mf;
  logic [5:0] wr_addr;
  logic       diag_valid, diag_take, seed_cancel;
  logic       seed_done;
  logic       started = 1'b0;

  det_ingress u_ingress (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n),
    .in_data(in_data), .in_first(in_first), .in_last(in_last), .in_valid(in_valid), .in_ready(),
    .run_accept(run_accept), .fill_buf(fill_buf), .fill_free(fill_free),
    .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .frame_error(), .beat_drop(),
    .wr_req(wr_req), .wr_mf(wr_mf), .wr_addr(wr_addr), .wr_data(), .wr_grant(wr_grant),
    .diag_valid(diag_valid), .diag(), .diag_take(diag_take), .seed_cancel(seed_cancel)
  );

  // SEED
  // Takes the diagonals with the buffer that fill_buf names, as the node
  // wires it, and ends at any later edge unless the ingress cancels it. The
  // divider's timing is left free.
  logic       seed_busy;
  logic [1:0] seed_buf;

  assign diag_take = diag_valid & !seed_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      seed_busy <= 1'b0;
      seed_buf <= 2'd0;
      seed_done <= 1'b0;
    end else begin
      seed_done <= seed_busy & seed_end & !seed_cancel;
      if (diag_take) begin
        seed_busy <= 1'b1;
        seed_buf <= fill_buf;
      end else if (seed_busy & (seed_cancel | seed_end)) begin
        seed_busy <= 1'b0;
      end
    end
  end

  det_sequencer #(
    .NUM_TILES (NUM_TILES)
  ) u_sequencer (
    .clk(clk), .rst_n(rst_n),
    .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .fill_buf(fill_buf), .fill_free(fill_free),
    .seed_done(seed_done), .seed_done_buf(seed_buf),
    .drain_valid(), .drain_buf(), .drain_exp(), .drain_tag(),
    .drain_take(drain_take), .drain_free(drain_free),
    .gram_ce(), .gram_addr(), .iter_ce(), .iter_we(), .iter_addr(), .prod_ce(), .prod_we(), .prod_addr(),
    .mf_ce(), .mf_addr(), .out_ce(), .out_addr(), .stream_gram(), .stream_store(), .stream_valid(),
    .stream_k(), .stream_buf(), .stream_shift(), .held_source(), .held_group(), .held_buf(), .held_store(),
    .held_row(), .store_write(), .store_write_row(), .window_beat(), .col_twos(), .col_diag(), .col_count()
  );

  // OBSERVED STATE
  logic       in_frame;                 // the ingress holds a frame begun into frame_buf
  logic [1:0] frame_buf;
  logic [1:0] write_buf;
  logic [1:0] buf_b;
  logic       idle_start;

  assign in_frame = u_ingress.state == INSIDE || u_ingress.state == FINISHING;
  assign frame_buf = u_ingress.frame_buf;
  assign write_buf = wr_mf ? wr_addr[5:4] : wr_addr[4:3];
  assign buf_b = u_sequencer.u_buffers.buf_b;
  assign idle_start = u_sequencer.pair_start && !u_sequencer.start_b_valid;

  // The design starts in reset.
  always @(posedge clk) started <= 1'b1;
  always @(posedge clk) if (!started) assume (!rst_n);

  // PROPERTIES
  if (CHECK == 0) begin : g_buffer
    // The buffer that the ingress writes a frame into and hands to the seed
    // is the one that the sequencer fills and records the frame in.
    always @* if (rst_n && started && in_frame) assert (frame_buf == fill_buf);
    always @* if (rst_n && started && frame_done) assert (frame_buf == fill_buf);
    always @* if (rst_n && started && diag_take) assert (frame_buf == fill_buf);
  end

  if (CHECK == 1) begin : g_idle
    // A pair never starts with slot B idle while a header for slot B is
    // being taken, was taken at the last edge, or began a frame still open.
    always @* if (rst_n && started && idle_start) begin
      assert (!(u_ingress.start_frame && fill_buf == buf_b));
      assert (!(frame_begin && fill_buf == buf_b));
      assert (!(in_frame && frame_buf == buf_b));
    end
  end

  if (CHECK == 2) begin : g_write
    // Every ingress word goes to a buffer that is filling, never to one that
    // is free, full or running.
    always @* if (rst_n && started && wr_req) assert (u_sequencer.u_buffers.in_state[write_buf] == IN_FILLING);
  end

  if (CHECK == 3) begin : g_seed
    // The buffer that the seed works on is filling or full and not yet
    // seeded, so it never runs before its X0 is written.
    always @* if (rst_n && started && seed_busy) begin
      assert (u_sequencer.u_buffers.in_state[seed_buf] == IN_FILLING || u_sequencer.u_buffers.in_state[seed_buf] == IN_FULL);
      assert (!u_sequencer.u_buffers.seeded[seed_buf]);
    end
  end

  if (CHECK == 4) begin : g_cover
    // A drop of slot B reported in the beat before a start edge, then the
    // pair starting with B idle at that edge.
    logic drop_near = 1'b0;

    always @(posedge clk) begin
      drop_near <= rst_n && frame_drop && !frame_begin && fill_buf == buf_b
                   && u_sequencer.beat == 3'd6;
    end

    always @* cover (rst_n && started && drop_near && idle_start);
  end
endmodule
