// Window counter, pair sequence and the compute commands of every pass.
module det_sequencer #(
  parameter int NUM_TILES = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  // BUFFER EVENTS
  input  logic       frame_begin,
  input  logic       frame_drop,
  input  logic       frame_done,
  input  logic [7:0] frame_exp,
  input  logic [7:0] frame_tag,
  output logic [1:0] fill_buf,
  output logic       fill_free,
  input  logic       seed_done,
  input  logic [1:0] seed_done_buf,
  output logic       drain_valid,
  output logic [1:0] drain_buf,
  output logic [7:0] drain_exp,
  output logic [7:0] drain_tag,
  input  logic       drain_take,
  input  logic       drain_free,

  // SRAM COMMANDS, taken by the SRAM at the end of the cycle they are valid in
  output logic       gram_ce,
  output logic [5:0] gram_addr,
  output logic       iter_ce,
  output logic       iter_we,
  output logic [5:0] iter_addr,
  output logic       prod_ce,
  output logic       prod_we,
  output logic [5:0] prod_addr,
  output logic       mf_ce,
  output logic [5:0] mf_addr,
  output logic       out_ce,            // result writes only
  output logic [5:0] out_addr,

  // BROADCAST COMMANDS, valid in the cycle that ends at the read edge
  output logic       stream_gram,
  output logic [1:0][7:0] stream_store, // one-hot row of the store of slot A or B
  output logic       stream_valid,
  output logic [2:0] stream_k,
  output logic       stream_buf,
  output logic       stream_shift,
  output logic [2:0] held_source,       // {matched filter, product, iterate}
  output logic [1:0] held_group,
  output logic       held_buf,
  output logic [1:0] held_store,        // capture the iterate row into this store
  output logic [2:0] held_row,
  output logic [1:0] store_write,       // X3 result row into this store, one cycle before the SRAM write
  output logic [2:0] store_write_row,

  // COLLECTOR
  output logic [2:0] window_beat,
  output logic       col_twos,          // one cycle ahead of the root edge, registered by the collector
  output logic [2:0] col_diag,
  output logic       col_count
);

  localparam int GROUPS = NUM_TILES / 4;
  localparam int PRODUCT_PASSES = (8 + GROUPS - 1) / GROUPS;
  localparam int APPLY_PASSES = (12 + GROUPS - 1) / GROUPS;

  localparam logic [1:0] KIND_P = 2'd0;
  localparam logic [1:0] KIND_X = 2'd1;
  localparam logic [1:0] KIND_APPLY = 2'd2;

  typedef struct packed {
    logic       active;                 // window of a pair
    logic       valid;                  // the slot holds an RB
    logic [1:0] kind;
    logic       last_x;                 // X3, results also go to the row store
    logic       parity;
    logic       slot;
    logic [1:0] pass;
    logic       pass_last;
    logic       pair_last;
  } pass_t;

  logic [2:0] beat;                     // window end, result writes, collector root
  (* keep *) logic [2:0] beat_stream;   // stream commands, collector stations
  (* keep *) logic [2:0] beat_held;     // held reads
  logic       window_end;
  logic       held_toggle;              // held buffer of the current pass

  logic       seq_active;
  logic [3:0] seq_entry;                // A.P0 B.P0 A.X1 ... A.apply B.apply
  logic [1:0] seq_pass;
  logic       seq_parity;
  logic       seq_has_b;
  logic       position_free;
  logic       pair_start;

  logic       start_ok;
  logic       start_parity;
  logic       start_b_valid;
  logic       pair_end;
  logic       apply_done;

  pass_t      next_pass;                // pass of the next window, whose held rows load now
  pass_t      cur_pass;                 // pass that streams now
  pass_t      prev_pass;
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t      write_pass;               // pass whose results are written now
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOWS
  // The beat counter runs in three equal copies, so that no bit drives more
  // than about 20 loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
      beat_stream <= 3'd0;
      beat_held <= 3'd0;
    end else begin
      beat <= beat + 3'd1;
      beat_stream <= beat_stream + 3'd1;
      beat_held <= beat_held + 3'd1;
    end
  end

  assign window_end = beat == 3'd7;
  assign window_beat = beat_stream;

  // PAIR SEQUENCE
  always_comb begin
    next_pass.active = seq_active;
    next_pass.valid = seq_active && (!seq_entry[0] || seq_has_b);
    next_pass.kind = seq_entry >= 4'd12 ? KIND_APPLY : (seq_entry[1] ? KIND_X : KIND_P);
    next_pass.last_x = seq_entry == 4'd10 || seq_entry == 4'd11;
    next_pass.parity = seq_parity;
    next_pass.slot = seq_entry[0];
    next_pass.pass = seq_pass;
    next_pass.pass_last = seq_entry >= 4'd12 ? seq_pass == 2'(APPLY_PASSES - 1) : seq_pass == 2'(PRODUCT_PASSES - 1);
    next_pass.pair_last = seq_entry == 4'd13 && next_pass.pass_last;
  end

  assign position_free = !seq_active || next_pass.pair_last;
  assign pair_start = window_end && position_free && start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_entry <= 4'd0;
      seq_pass <= 2'd0;
      seq_parity <= 1'b0;
      seq_has_b <= 1'b0;
    end else if (window_end) begin
      if (!position_free) begin
        if (next_pass.pass_last) begin
          seq_entry <= seq_entry + 4'd1;
          seq_pass <= 2'd0;
        end else begin
          seq_pass <= seq_pass + 2'd1;
        end
      end else if (start_ok) begin
        seq_active <= 1'b1;
        seq_entry <= 4'd0;
        seq_pass <= 2'd0;
        seq_parity <= start_parity;
        seq_has_b <= start_b_valid;
      end else begin
        seq_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_pass <= '0;
      prev_pass <= '0;
      write_pass <= '0;
      held_toggle <= 1'b0;
    end else if (window_end) begin
      cur_pass <= next_pass;
      prev_pass <= cur_pass;
      write_pass <= prev_pass;
      held_toggle <= ~held_toggle;
    end
  end

  // BUFFERS
  assign pair_end = window_end && cur_pass.active && cur_pass.pair_last;
  assign apply_done = window_end && write_pass.valid && write_pass.kind == KIND_APPLY && write_pass.pass_last;

  det_seq_buffers u_buffers (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_begin     (frame_begin),
    .frame_drop      (frame_drop),
    .frame_done      (frame_done),
    .frame_exp       (frame_exp),
    .frame_tag       (frame_tag),
    .fill_buf        (fill_buf),
    .fill_free       (fill_free),
    .seed_done       (seed_done),
    .seed_done_buf   (seed_done_buf),
    .start_ok        (start_ok),
    .start_parity    (start_parity),
    .start_b_valid   (start_b_valid),
    .pair_start      (pair_start),
    .start_near      (beat == 3'd6 || window_end),
    .pair_end        (pair_end),
    .pair_end_parity (cur_pass.parity),
    .apply_done      (apply_done),
    .apply_done_buf  ({write_pass.parity, write_pass.slot}),
    .drain_valid     (drain_valid),
    .drain_buf       (drain_buf),
    .drain_exp       (drain_exp),
    .drain_tag       (drain_tag),
    .drain_take      (drain_take),
    .drain_free      (drain_free)
  );

  // STREAM READS
  // The command decoded at beat r is registered and reaches the SRAM at
  // relative edge r of the window.
  logic       stream_from_gram;
  logic [1:0] stream_from_store;

  assign stream_from_gram = cur_pass.valid && cur_pass.kind == KIND_P;
  assign stream_from_store[0] = cur_pass.valid && cur_pass.kind != KIND_P && !cur_pass.slot;
  assign stream_from_store[1] = cur_pass.valid && cur_pass.kind != KIND_P && cur_pass.slot;

  // HELD READS
  // Row group 0 at relative edge 0, row groups 1 to 3 at edges 5 to 7.
  logic       held_beat;
  logic [1:0] held_index;
  logic [3:0] held_row_full;
  logic       held_present;
  logic       held_on;
  logic       held_from_iter;
  logic       held_from_prod;
  logic       held_from_mf;

  assign held_beat = beat_held == 3'd0 || (beat_held >= 3'd5 && 32'(beat_held) - 4 < GROUPS);
  assign held_index = beat_held == 3'd0 ? 2'd0 : 2'(beat_held - 3'd4);
  assign held_row_full = 4'(next_pass.pass * GROUPS) + 4'(held_index);
  assign held_present = next_pass.kind == KIND_APPLY ? held_row_full < 4'd12 : held_row_full < 4'd8;
  assign held_on = held_beat && next_pass.valid && held_present;

  assign held_from_iter = held_on && next_pass.kind == KIND_P;
  assign held_from_prod = held_on && next_pass.kind == KIND_X;
  assign held_from_mf = held_on && next_pass.kind == KIND_APPLY;

  // RESULT WRITES
  // Row group g at relative edge g + 1 of the second window after its pass.
  logic       write_beat;
  logic [1:0] write_index;
  logic [3:0] write_row_full;
  logic       write_present;
  logic       write_on;
  logic       write_to_prod;
  logic       write_to_iter;
  logic       write_to_out;

  assign write_beat = beat >= 3'd1 && 32'(beat) <= GROUPS;
  assign write_index = 2'(beat - 3'd1);
  assign write_row_full = 4'(write_pass.pass * GROUPS) + 4'(write_index);
  assign write_present = write_pass.kind == KIND_APPLY ? write_row_full < 4'd12 : write_row_full < 4'd8;
  assign write_on = write_beat && write_pass.valid && write_present;

  assign write_to_prod = write_on && write_pass.kind == KIND_P;
  assign write_to_iter = write_on && write_pass.kind == KIND_X;
  assign write_to_out = write_on && write_pass.kind == KIND_APPLY;

  // COLLECTOR ROOT CONTROL
  // One beat ahead of the write, for the root register that feeds it.
  logic       collect_beat;
  logic [3:0] collect_row_full;
  logic       collect_present;
  logic       collect_on;
  logic       collect_x3;

  assign collect_beat = 32'(beat) < GROUPS;
  assign collect_row_full = 4'(write_pass.pass * GROUPS) + 4'(beat);
  assign collect_present = write_pass.kind == KIND_APPLY ? collect_row_full < 4'd12 : collect_row_full < 4'd8;
  assign collect_on = collect_beat && write_pass.valid && collect_present;
  assign collect_x3 = collect_on && write_pass.kind == KIND_X && write_pass.last_x;

  // The collector registers this flag in its own copies, one per byte.
  assign col_twos = write_pass.kind == KIND_P;

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_ce <= 1'b0;
      iter_ce <= 1'b0;
      iter_we <= 1'b0;
      prod_ce <= 1'b0;
      prod_we <= 1'b0;
      mf_ce <= 1'b0;
      out_ce <= 1'b0;
      stream_gram <= 1'b0;
      stream_store <= '0;
      stream_valid <= 1'b0;
      held_source <= 3'b000;
      held_store <= 2'b00;
      store_write <= 2'b00;
      col_count <= 1'b0;
    end else begin
      gram_ce <= stream_from_gram;
      iter_ce <= held_from_iter || write_to_iter;
      iter_we <= write_to_iter;
      prod_ce <= held_from_prod || write_to_prod;
      prod_we <= write_to_prod;
      mf_ce <= held_from_mf;
      out_ce <= write_to_out;
      stream_gram <= stream_from_gram;
      stream_store[0] <= stream_from_store[0] ? 8'(1 << beat_stream) : 8'd0;
      stream_store[1] <= stream_from_store[1] ? 8'(1 << beat_stream) : 8'd0;
      stream_valid <= cur_pass.valid;
      held_source <= {held_from_mf, held_from_prod, held_from_iter};
      held_store[0] <= held_from_iter && !next_pass.slot;
      held_store[1] <= held_from_iter && next_pass.slot;
      store_write[0] <= collect_x3 && !write_pass.slot;
      store_write[1] <= collect_x3 && write_pass.slot;
      col_count <= collect_on;
    end
  end

  always_ff @(posedge clk) begin
    gram_addr <= {1'b0, cur_pass.parity, cur_pass.slot, beat_stream};
    iter_addr <= write_to_iter ? {1'b0, write_pass.parity, write_pass.slot, write_row_full[2:0]} : {1'b0, next_pass.parity, next_pass.slot, held_row_full[2:0]};
    prod_addr <= write_to_prod ? {2'b00, write_pass.slot, write_row_full[2:0]} : {2'b00, next_pass.slot, held_row_full[2:0]};
    mf_addr <= {next_pass.parity, next_pass.slot, held_row_full};
    out_addr <= {write_pass.parity, write_pass.slot, write_row_full};
    stream_k <= beat_stream;
    stream_buf <= held_toggle;
    stream_shift <= cur_pass.kind == KIND_X;
    held_group <= held_index;
    held_buf <= ~held_toggle;
    held_row <= held_row_full[2:0];
    store_write_row <= collect_row_full[2:0];
    col_diag <= collect_row_full[2:0];
  end

endmodule
