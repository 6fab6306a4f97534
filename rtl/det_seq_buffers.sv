// Buffer life: fill order, pair start rule, output regions and egress order.
module det_seq_buffers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_begin,
  input  logic       frame_drop,
  input  logic       frame_done,
  input  logic [7:0] frame_exp,
  input  logic [7:0] frame_tag,
  output logic [1:0] fill_buf,
  output logic       fill_free,
  input  logic       seed_done,
  input  logic [1:0] seed_done_buf,
  output logic       start_ok,          // the pair of start_parity may start
  output logic       start_parity,
  output logic       start_b_valid,
  input  logic       pair_start,
  input  logic       start_near,        // the last two beats before a possible start
  input  logic       pair_end,          // the last window of a pair has ended
  input  logic       pair_end_parity,
  input  logic       apply_done,        // last apply row of apply_done_buf written
  input  logic [1:0] apply_done_buf,
  output logic       drain_valid,
  output logic [1:0] drain_buf,
  output logic [7:0] drain_exp,
  output logic [7:0] drain_tag,
  input  logic       drain_take,
  input  logic       drain_free
);

  localparam logic [1:0] IN_FREE = 2'd0;
  localparam logic [1:0] IN_FILLING = 2'd1;
  localparam logic [1:0] IN_FULL = 2'd2;
  localparam logic [1:0] IN_RUNNING = 2'd3;

  localparam logic [1:0] OUT_FREE = 2'd0;
  localparam logic [1:0] OUT_BUSY = 2'd1;
  localparam logic [1:0] OUT_READY = 2'd2;
  localparam logic [1:0] OUT_DRAINING = 2'd3;

  logic [1:0] in_state [4];
  logic [3:0] seeded;
  logic [1:0] out_state [4];
  logic [7:0] exponent [4];
  logic [7:0] tag [4];
  logic [7:0] out_exponent [4];         // header of the RB in each output region
  logic [7:0] out_tag [4];
  logic       pair_parity;              // parity of the pair that starts next
  logic [1:0] pair_has_b;               // slot B held an RB, by parity
  logic [1:0] free_buf;                 // next output region to be freed

  logic [1:0] buf_a;
  logic [1:0] buf_b;
  logic       a_ready;
  logic       b_ready;
  logic       b_empty;
  logic       outputs_free;

  // START RULE
  assign buf_a = {pair_parity, 1'b0};
  assign buf_b = {pair_parity, 1'b1};

  assign a_ready = in_state[buf_a] == IN_FULL && seeded[buf_a];
  assign b_ready = in_state[buf_b] == IN_FULL && seeded[buf_b];
  assign b_empty = in_state[buf_b] == IN_FREE && !(frame_begin && fill_buf == buf_b);
  assign outputs_free = out_state[buf_a] == OUT_FREE && out_state[buf_b] == OUT_FREE;

  assign start_ok = a_ready && (b_ready || b_empty) && outputs_free;
  assign start_parity = pair_parity;
  assign start_b_valid = b_ready;

  // A header that cuts a frame short restarts the same buffer, so a buffer
  // being filled still counts as free for the ingress.
  // A header taken at the start edge itself would go to slot B after the
  // pair had started with B idle, because the ingress reports it one edge
  // later. Slot B is therefore closed to new headers for the two beats
  // before each possible start while it is free. It is closed in the cycle
  // of its frame_drop pulse too, since in_state still reads filling there
  // while B reads free at the start edge.
  logic b_closing;

  assign b_closing = start_near && fill_buf == buf_b && (in_state[buf_b] == IN_FREE || frame_drop);
  assign fill_free = (in_state[fill_buf] == IN_FREE || in_state[fill_buf] == IN_FILLING) && !b_closing;

  // INPUT REGIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        in_state[b] <= IN_FREE;
      end
      seeded <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (frame_drop && fill_buf == 2'(b)) begin
          in_state[b] <= IN_FREE;
        end
        if (frame_begin && fill_buf == 2'(b)) begin
          in_state[b] <= IN_FILLING;
        end
        if (frame_done && fill_buf == 2'(b)) begin
          in_state[b] <= IN_FULL;
        end
        if (pair_start && b / 2 == int'(start_parity) && in_state[b] == IN_FULL) begin
          in_state[b] <= IN_RUNNING;
        end
        if (pair_end && b / 2 == int'(pair_end_parity) && in_state[b] == IN_RUNNING) begin
          in_state[b] <= IN_FREE;
        end

        if (seed_done && seed_done_buf == 2'(b)) begin
          seeded[b] <= 1'b1;
        end
        if (frame_begin && fill_buf == 2'(b)) begin
          seeded[b] <= 1'b0;
        end
        if (pair_end && b / 2 == int'(pair_end_parity)) begin
          seeded[b] <= 1'b0;
        end
      end
    end
  end

  // FILL ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buf <= 2'd0;
    end else if (frame_done) begin
      fill_buf <= fill_buf[0] ? {~fill_buf[1], 1'b0} : {fill_buf[1], 1'b1};
    end else if (pair_start && !start_b_valid && fill_buf == buf_b) begin
      fill_buf <= {~pair_parity, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      exponent[fill_buf] <= frame_exp;
      tag[fill_buf] <= frame_tag;
    end
  end

  // The input side of a buffer is refilled as soon as its pair ends, while
  // its output region may still wait for the egress, so the header moves to
  // the output side when the pair starts.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (pair_start && b / 2 == int'(start_parity)) begin
        out_exponent[b] <= exponent[b];
        out_tag[b] <= tag[b];
      end
    end
  end

  // PAIRS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_parity <= 1'b0;
      pair_has_b <= 2'b00;
    end else if (pair_start) begin
      pair_parity <= ~pair_parity;
      pair_has_b[pair_parity] <= start_b_valid;
    end
  end

  // OUTPUT REGIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        out_state[b] <= OUT_FREE;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pair_start && b / 2 == int'(start_parity) && (b % 2 == 0 || start_b_valid)) begin
          out_state[b] <= OUT_BUSY;
        end
        if (apply_done && apply_done_buf == 2'(b)) begin
          out_state[b] <= OUT_READY;
        end
        if (drain_take && drain_buf == 2'(b)) begin
          out_state[b] <= OUT_DRAINING;
        end
        if (drain_free && free_buf == 2'(b)) begin
          out_state[b] <= OUT_FREE;
        end
      end
    end
  end

  // EGRESS ORDER
  // Frames leave in arrival order: slot A, then slot B if its pair had one,
  // then slot A of the other parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_buf <= 2'd0;
    end else if (drain_take) begin
      drain_buf <= (!drain_buf[0] && pair_has_b[drain_buf[1]]) ? {drain_buf[1], 1'b1} : {~drain_buf[1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_buf <= 2'd0;
    end else if (drain_free) begin
      free_buf <= (!free_buf[0] && pair_has_b[free_buf[1]]) ? {free_buf[1], 1'b1} : {~free_buf[1], 1'b0};
    end
  end

  assign drain_valid = out_state[drain_buf] == OUT_READY;
  assign drain_exp = out_exponent[drain_buf];
  assign drain_tag = out_tag[drain_buf];

endmodule
