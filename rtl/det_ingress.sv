// Ingress link: frame checks, word assembly and the write buffer.
module det_ingress (
  input  logic         clk,
  input  logic         rst_n,           // core reset synchronizer output
  input  logic         port_rst_n,      // core_rst_n pin, drops in_ready at once
  input  logic [63:0]  in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         run_accept,      // a run is active and still needs frames
  input  logic [1:0]   fill_buf,        // buffer the next frame fills
  input  logic         fill_free,       // that buffer may start a frame
  output logic         frame_begin,     // pulse: header of a frame into fill_buf taken
  output logic         frame_drop,      // pulse: the frame begun into fill_buf was discarded
  output logic         frame_done,      // pulse: the frame in fill_buf is complete and good
  output logic [7:0]   frame_exp,       // header fields, valid with frame_done
  output logic [7:0]   frame_tag,
  output logic         frame_error,     // pulse: STATUS.frame_error
  output logic         beat_drop,       // pulse: STATUS.beat_drop
  output logic         wr_req,          // one Gram or matched-filter word to write
  output logic         wr_mf,           // 0: Gram SRAM, 1: matched-filter SRAM
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_grant,        // the SRAM takes the word at the end of this cycle
  output logic         diag_valid,      // the eight Gram diagonals of fill_buf are ready
  output logic [127:0] diag,            // diagonal i in bits [16i+15:16i] (real parts)
  input  logic         diag_take,       // the seed takes them at the end of this cycle
  output logic         seed_cancel      // pulse: the frame the seed works on was discarded
);

  typedef enum logic [1:0] {
    WAITING,
    INSIDE,
    DISCARDING,
    FINISHING
  } state_t;

  localparam logic [4:0] LAST_WORD = 5'd19;
  localparam logic [4:0] FIRST_MF_WORD = 5'd8;

  state_t state;
  state_t state_next;
  logic ready_q;
  logic transfer;

  logic [1:0] beat_index;               // beat within the word being assembled
  logic [4:0] word_index;               // word of the frame, Gram 0..7, vectors 8..19
  logic last_expected;                  // the next beat is beat 80
  logic [1:0] frame_buf;
  logic seed_owned;                     // the seed took this frame's diagonals

  logic [255:0] assembly;
  logic assembly_full;
  logic assembly_mf;
  logic [5:0] assembly_addr;
  logic assembly_last;
  logic [3:0] vector_index;

  logic buffer_valid;
  logic buffer_last;
  logic move_word;
  logic buffer_valid_next;
  logic assembly_full_next;
  logic diag_valid_next;
  logic ready_idle;
  logic ready_inside;
  logic header_transfer;
  state_t state_if_good;
  state_t state_if_bad;
  logic ready_if_good;
  logic ready_if_bad;

  // BEAT CLASSIFICATION
  logic header_good;
  logic start_frame;
  logic bad_header;
  logic data_beat;
  logic drop_frame;
  logic word_complete;
  logic gram_complete;
  logic last_granted;
  logic last_word_done;

  // The pin gates the port without a clock edge. The logic behind it takes
  // only the synchronized reset, so at the first edge of a reset it can still
  // act on a beat that the port did not accept, and the next edge clears it.
  assign in_ready = port_rst_n & ready_q;
  assign transfer = in_valid & ready_q;

  assign header_good = (in_data[63:56] == det_pkg::HEADER_CODE_IN) & (in_data[55:16] == 40'h0) & (in_data[7:0] != 8'h80) & !in_last;
  assign start_frame = transfer & in_first & header_good;
  assign bad_header = transfer & in_first & !header_good;

  assign data_beat = transfer & (state == INSIDE) & !in_first;
  // A header inside a frame, in_last before beat 80 or beat 80 without it
  assign drop_frame = transfer & (state == INSIDE) & (in_first | (in_last != last_expected));

  assign word_complete = data_beat & !drop_frame & (beat_index == 2'd3);
  assign gram_complete = word_complete & (word_index == 5'd7);
  assign last_granted = buffer_valid & wr_grant & buffer_last;

  // FRAME STATE
  function automatic state_t frame_step(state_t current, logic start, logic bad, logic drop,
                                        logic last_word, logic last_write);
    frame_step = current;
    case (current)
      WAITING,
      DISCARDING: begin
        if (start) begin
          frame_step = INSIDE;
        end else if (bad) begin
          frame_step = DISCARDING;
        end
      end
      INSIDE: begin
        if (start) begin
          frame_step = INSIDE;
        end else if (drop) begin
          frame_step = DISCARDING;
        end else if (last_word) begin
          frame_step = FINISHING;
        end
      end
      FINISHING: begin
        if (last_write) begin
          frame_step = WAITING;
        end
      end
      default: begin
        frame_step = WAITING;
      end
    endcase
  endfunction

  assign last_word_done = word_complete & (word_index == LAST_WORD);
  assign state_next = frame_step(state, start_frame, bad_header, drop_frame, last_word_done, last_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAITING;
    end else begin
      state <= state_next;
    end
  end

  // READY
  // The run count and the buffer pointer follow frame_done one edge later, so
  // a header is refused in the cycle of the pulse and in the cycle after it.
  assign move_word = assembly_full & (!buffer_valid | wr_grant);
  assign buffer_valid_next = !drop_frame & (move_word | (buffer_valid & !wr_grant));
  assign assembly_full_next = !drop_frame & (word_complete | (assembly_full & !move_word));
  assign diag_valid_next = gram_complete | (diag_valid & !diag_take);

  // header_good is a late input, so the next value is formed for a good and
  // for a bad header from the other inputs alone and selected by it last.
  assign ready_idle = run_accept & fill_free & !last_granted & !frame_done;
  assign ready_inside = !(assembly_full_next & buffer_valid_next) & !diag_valid_next;

  function automatic logic ready_after(state_t target, logic idle_ready, logic inside_ready);
    case (target)
      WAITING,
      DISCARDING: ready_after = idle_ready;
      INSIDE:     ready_after = inside_ready;
      default:    ready_after = 1'b0;
    endcase
  endfunction

  assign header_transfer = transfer & in_first;
  assign state_if_good = frame_step(state, header_transfer, 1'b0, drop_frame, last_word_done, last_granted);
  assign state_if_bad = frame_step(state, 1'b0, header_transfer, drop_frame, last_word_done, last_granted);
  assign ready_if_good = ready_after(state_if_good, ready_idle, ready_inside);
  assign ready_if_bad = ready_after(state_if_bad, ready_idle, ready_inside);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= header_good ? ready_if_good : ready_if_bad;
    end
  end

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      word_index <= 5'd0;
      last_expected <= 1'b0;
      frame_buf <= 2'd0;
    end else if (start_frame) begin
      beat_index <= 2'd0;
      word_index <= 5'd0;
      last_expected <= 1'b0;
      if (state != INSIDE) begin
        frame_buf <= fill_buf;
      end
    end else if (data_beat) begin
      beat_index <= beat_index + 2'd1;
      last_expected <= (word_index == LAST_WORD) & (beat_index == 2'd2);
      if (beat_index == 2'd3) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  // HEADER FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_exp <= 8'h00;
      frame_tag <= 8'h00;
    end else if (start_frame) begin
      frame_exp <= in_data[7:0];
      frame_tag <= in_data[15:8];
    end
  end

  // WORD ASSEMBLY
  // Beats are written without regard to the frame checks; a dropped frame
  // only clears the flags, and a header beat that lands here is overwritten.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (transfer && state == INSIDE && beat_index == 2'(slot)) begin
        assembly[64*slot +: 64] <= in_data;
      end
    end
  end

  assign vector_index = 4'(word_index - FIRST_MF_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else begin
      assembly_full <= assembly_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      assembly_mf <= word_index >= FIRST_MF_WORD;
      assembly_last <= word_index == LAST_WORD;
      if (word_index >= FIRST_MF_WORD) begin
        assembly_addr <= {frame_buf, vector_index};
      end else begin
        assembly_addr <= {1'b0, frame_buf, word_index[2:0]};
      end
    end
  end

  // WRITE BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_last <= 1'b0;
      wr_mf <= 1'b0;
      wr_addr <= 6'd0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (move_word) begin
        buffer_last <= assembly_last;
        wr_mf <= assembly_mf;
        wr_addr <= assembly_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_word) begin
      wr_data <= assembly;
    end
  end

  assign wr_req = buffer_valid;

  // DIAGONALS
  // Element i of Gram word i sits in beat i/2, at bit 32 for odd i.
  for (genvar i = 0; i < 8; i++) begin : g_diag
    always_ff @(posedge clk) begin
      if (transfer && state == INSIDE && word_index == 5'(i) && beat_index == 2'(i / 2)) begin
        diag[16*i +: 16] <= in_data[32*(i % 2) +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_valid <= 1'b0;
      seed_owned <= 1'b0;
    end else begin
      diag_valid <= diag_valid_next;
      if (diag_valid && diag_take) begin
        seed_owned <= 1'b1;
      end else if (drop_frame || last_granted) begin
        seed_owned <= 1'b0;
      end
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
      frame_drop <= 1'b0;
      frame_done <= 1'b0;
      frame_error <= 1'b0;
      beat_drop <= 1'b0;
      seed_cancel <= 1'b0;
    end else begin
      frame_begin <= start_frame;
      frame_drop <= drop_frame;
      frame_done <= last_granted;
      frame_error <= drop_frame | bad_header;
      beat_drop <= transfer & (state == WAITING) & !in_first;
      seed_cancel <= drop_frame & seed_owned;
    end
  end

endmodule
