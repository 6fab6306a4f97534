// Egress link: reads a buffer's twelve result words and sends its frame.
module det_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,      // core_rst_n pin, drops out_valid at once
  output logic [63:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         drain_valid,     // output region drain_buf is complete
  input  logic [1:0]   drain_buf,
  input  logic [7:0]   drain_exp,       // Gram exponent e of that RB
  input  logic [7:0]   drain_tag,
  output logic         drain_take,      // pulse: the egress takes drain_buf
  output logic         drain_free,      // pulse: all twelve words of the taken buffer are read
  output logic         rd_req,
  output logic [5:0]   rd_addr,         // 16b + j
  input  logic         rd_grant,        // the SRAM takes the address at the end of this cycle
  input  logic [255:0] rd_data,         // valid in the cycle after a grant
  output logic         frame_sent,      // pulse: out_last transferred
  input  logic         scan_en
);

  localparam logic [3:0] WORDS = 4'd12;

  logic sending;
  logic [1:0] frame_buf;
  logic [3:0] words_read;               // addresses granted so far
  logic reading;                        // rd_data arrives in this cycle

  logic [255:0] word;
  logic word_valid;
  logic word_last;                      // the word held is s_11
  logic [1:0] beat_index;

  logic out_valid_q;
  logic taken;
  logic load_beat;
  logic [7:0] out_exponent;

  assign out_valid = port_rst_n & out_valid_q;
  assign taken = out_valid_q & out_ready;
  assign drain_take = drain_valid & !sending;
  assign out_exponent = 8'h00 - drain_exp;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      frame_buf <= 2'd0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= taken & out_last;
      if (drain_take) begin
        sending <= 1'b1;
        frame_buf <= drain_buf;
      end else if (taken && out_last) begin
        sending <= 1'b0;
      end
    end
  end

  // WORD READS
  // A read is issued only into an empty word register, because the macro
  // gives its data in exactly one cycle.
  assign rd_req = sending & (words_read != WORDS) & !reading & !word_valid;
  assign rd_addr = {frame_buf, words_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_read <= 4'd0;
      reading <= 1'b0;
      drain_free <= 1'b0;
    end else begin
      reading <= rd_req & rd_grant;
      drain_free <= reading & (words_read == WORDS);
      if (drain_take) begin
        words_read <= 4'd0;
      end else if (rd_req && rd_grant) begin
        words_read <= words_read + 4'd1;
      end
    end
  end

  logic word_clk;

  det_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= rd_data;
  end

  // BEAT OUTPUT
  assign load_beat = word_valid & (!out_valid_q | taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      beat_index <= 2'd0;
    end else if (reading) begin
      word_valid <= 1'b1;
      word_last <= words_read == WORDS;
      beat_index <= 2'd0;
    end else if (load_beat) begin
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (drain_take || load_beat) begin
      out_valid_q <= 1'b1;
    end else if (taken) begin
      out_valid_q <= 1'b0;
    end
  end

  // The beat registers load only at a header or while a word is held. The
  // enable leaves out_ready out, so that it takes registered state alone,
  // and the reset is in it because these registers have a reset value.
  logic beat_clk;

  det_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (drain_take || word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      out_data <= 64'h0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (drain_take) begin
      out_data <= {det_pkg::HEADER_CODE_OUT, 40'h00_0000_0000, drain_tag, out_exponent};
      out_first <= 1'b1;
      out_last <= 1'b0;
    end else if (load_beat) begin
      out_data <= word[64*beat_index +: 64];
      out_first <= 1'b0;
      out_last <= word_last & (beat_index == 2'd3);
    end
  end

endmodule
