// Diagonal reciprocal seed: writes X0 transposed for one buffer.
module det_seed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         diag_valid,
  input  logic [127:0] diag,
  input  logic [1:0]   diag_buf,
  output logic         diag_take,       // diag_valid and idle
  input  logic         cancel,          // abandon the current buffer, no done
  output logic         busy,
  output logic         wr_req,          // one X0^T word to the iterate SRAM
  output logic [5:0]   wr_addr,         // 8b + row
  output logic [255:0] wr_data,
  input  logic         wr_grant,
  output logic         done,            // pulse: all eight words of done_buf written
  output logic [1:0]   done_buf,
  output logic         sat,             // pulse: STATUS.seed_sat
  input  logic         scan_en
);

  // The divider forms q = floor(2^28 / |g|) two bits per cycle from a
  // partial remainder of 4096, which is only valid for |g| > 4096. Smaller
  // magnitudes all clamp, so their quotient is ignored.
  localparam logic [14:0] START_REMAINDER = 15'd4096;

  logic abandon;
  logic [127:0] waiting_diag;           // diagonals not yet prepared, next in bits 15:0
  logic [3:0] waiting_count;
  logic [1:0] run_buf;

  // PREPARATION STAGE
  logic [15:0] next_g;
  logic next_negative;
  logic [15:0] next_ones;
  logic prepare;
  logic prepared;
  logic [15:0] prepared_divisor;
  logic [16:0] prepared_triple;
  logic prepared_negative;
  logic prepared_special;               // |g| <= 4096 or g = 0
  logic prepared_exact;                 // g = -4096, exactly -32768

  // DIVIDER
  logic start_divide;
  logic dividing;
  logic [2:0] step;
  logic quotient_ready;
  logic finish;
  logic [15:0] divisor;
  logic [16:0] triple;
  logic negative;
  logic special;
  logic exact;
  logic [14:0] remainder;
  logic [15:0] quotient;
  logic [2:0] row;

  // RADIX-4 STEP
  // Only the borrow and the low 15 bits of each difference are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] shifted;
  logic [17:0] minus_one;
  logic [17:0] minus_two;
  logic [17:0] minus_three;
  logic [1:0] digit;
  logic [14:0] remainder_next;

  // RESULT
  logic [16:0] quotient_up;
  logic [16:0] quotient_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] result;
  logic result_saturated;
  logic word_valid;
  logic [15:0] word_value;
  logic [2:0] word_row;

  assign abandon = cancel & busy;
  assign diag_take = diag_valid & !busy;

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      run_buf <= 2'd0;
    end else if (diag_take) begin
      busy <= 1'b1;
      run_buf <= diag_buf;
    end else if (abandon || (word_valid && wr_grant && word_row == 3'd7)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= 4'd0;
    end else if (diag_take) begin
      waiting_count <= 4'd8;
    end else if (abandon) begin
      waiting_count <= 4'd0;
    end else if (prepare) begin
      waiting_count <= waiting_count - 4'd1;
    end
  end

  logic waiting_clk;

  det_clock_gate u_cg_waiting (
    .clk         (clk),
    .enable      (diag_take || prepare),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (diag_take) begin
      waiting_diag <= diag;
    end else begin
      waiting_diag <= {16'h0000, waiting_diag[127:16]};
    end
  end

  // PREPARATION
  assign next_g = waiting_diag[15:0];
  assign next_negative = next_g[15];
  assign next_ones = next_g ^ {16{next_negative}};
  assign prepare = (waiting_count != 4'd0) & (!prepared | start_divide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= 1'b0;
    end else if (abandon) begin
      prepared <= 1'b0;
    end else if (prepare) begin
      prepared <= 1'b1;
    end else if (start_divide) begin
      prepared <= 1'b0;
    end
  end

  logic prepare_clk;

  det_clock_gate u_cg_prepare (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    prepared_divisor <= next_ones + {15'h0000, next_negative};
    prepared_triple <= {1'b0, next_ones} + {next_ones, 1'b0} + {15'h0000, next_negative, next_negative};
    prepared_negative <= next_negative;
    if (next_negative) begin
      prepared_special <= next_g[14:12] == 3'b111;
    end else begin
      prepared_special <= (next_g[14:13] == 2'b00) & (!next_g[12] | (next_g[11:0] == 12'h000));
    end
    prepared_exact <= next_g == 16'hF000;
  end

  // DIVIDER CONTROL
  assign finish = quotient_ready & (!word_valid | wr_grant);
  assign start_divide = prepared & !dividing & (!quotient_ready | finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      quotient_ready <= 1'b0;
      step <= 3'd0;
      row <= 3'd0;
    end else if (abandon) begin
      dividing <= 1'b0;
      quotient_ready <= 1'b0;
    end else begin
      if (start_divide) begin
        dividing <= 1'b1;
        step <= 3'd0;
      end else if (dividing) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          dividing <= 1'b0;
        end
      end
      if (dividing && step == 3'd7) begin
        quotient_ready <= 1'b1;
      end else if (finish) begin
        quotient_ready <= 1'b0;
      end
      if (diag_take) begin
        row <= 3'd0;
      end else if (finish) begin
        row <= row + 3'd1;
      end
    end
  end

  logic divide_clk;

  det_clock_gate u_cg_divide (
    .clk         (clk),
    .enable      (start_divide),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    divisor <= prepared_divisor;
    triple <= prepared_triple;
    negative <= prepared_negative;
    special <= prepared_special;
    exact <= prepared_exact;
  end

  // RADIX-4 STEP
  assign shifted = {remainder, 2'b00};
  assign minus_one = {1'b0, shifted} - {2'b00, divisor};
  assign minus_two = {1'b0, shifted} - {1'b0, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, triple};

  always_comb begin
    if (!minus_three[17]) begin
      digit = 2'd3;
      remainder_next = minus_three[14:0];
    end else if (!minus_two[17]) begin
      digit = 2'd2;
      remainder_next = minus_two[14:0];
    end else if (!minus_one[17]) begin
      digit = 2'd1;
      remainder_next = minus_one[14:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[14:0];
    end
  end

  // start_divide is never high while dividing, so the quotient's gate takes
  // dividing alone.
  logic remainder_clk;
  logic quotient_clk;

  det_clock_gate u_cg_remainder (
    .clk         (clk),
    .enable      (start_divide || dividing),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  det_clock_gate u_cg_quotient (
    .clk         (clk),
    .enable      (dividing),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (start_divide) begin
      remainder <= START_REMAINDER;
    end else begin
      remainder <= remainder_next;
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[13:0], digit};
  end

  // ROUND, SIGN AND CLAMP
  // With m = (q + 1) >> 1 the negative result -m equals ~((q - 1) >> 1), so
  // both signs need one carry chain on q.
  assign quotient_up = {1'b0, quotient} + 17'd1;
  assign quotient_down = {1'b0, quotient} - 17'd1;

  always_comb begin
    if (special) begin
      result = negative ? 16'h8000 : 16'h7FFF;
    end else if (negative) begin
      result = ~quotient_down[16:1];
    end else begin
      result = quotient_up[16:1];
    end
  end

  assign result_saturated = special & !(negative & exact);

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_value <= 16'h0000;
      word_row <= 3'd0;
      sat <= 1'b0;
      done <= 1'b0;
    end else begin
      sat <= finish & !abandon & result_saturated;
      done <= word_valid & wr_grant & (word_row == 3'd7) & !abandon;
      if (abandon) begin
        word_valid <= 1'b0;
      end else if (finish) begin
        word_valid <= 1'b1;
        word_value <= result;
        word_row <= row;
      end else if (wr_grant) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign wr_req = word_valid;
  assign wr_addr = {1'b0, run_buf, word_row};
  assign done_buf = run_buf;

  for (genvar element = 0; element < 8; element++) begin : g_element
    assign wr_data[32*element +: 32] = (word_row == 3'(element)) ? {16'h0000, word_value} : 32'h0000_0000;
  end

endmodule
