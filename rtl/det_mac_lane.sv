// Complex multiply-accumulate lane with two 40-bit accumulators.
module det_mac_lane
  import det_pkg::ELEM_BITS, det_pkg::ACC_BITS;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [ELEM_BITS-1:0]      held,     // selected in stage E+4
  input  logic [3:0][ELEM_BITS-1:0] stream,   // streamed element, copies for hr low, hr high, hi low, hi high
  input  logic                      s3_valid,
  input  logic                      s4_valid,
  input  logic                      s5_valid,
  input  logic                      s5_first,
  output logic [ACC_BITS-1:0]       acc_re,
  output logic [ACC_BITS-1:0]       acc_im
);

  localparam int PARTIAL_BITS = 24;
  localparam int SUM_BITS = 33;
  localparam int EXTEND_BITS = ACC_BITS - SUM_BITS;

  // signed high byte of a held part times a streamed part
  function automatic logic [PARTIAL_BITS-1:0] multiply_high(logic [7:0] h_high, logic [15:0] s);
    logic signed [PARTIAL_BITS-1:0] product;
    product = $signed(h_high) * $signed(s);
    return product;
  endfunction

  // unsigned low byte of a held part times a streamed part
  function automatic logic [PARTIAL_BITS-1:0] multiply_low(logic [7:0] h_low, logic [15:0] s);
    logic signed [PARTIAL_BITS-1:0] product;
    product = $signed({1'b0, h_low}) * $signed(s);
    return product;
  endfunction

  // full product from its two partials, sign-extended
  function automatic logic [SUM_BITS-1:0] join_partials(logic [PARTIAL_BITS-1:0] high, logic [PARTIAL_BITS-1:0] low);
    return {high[PARTIAL_BITS-1], high, 8'b0} + {{(SUM_BITS-PARTIAL_BITS){low[PARTIAL_BITS-1]}}, low};
  endfunction

  // OPERANDS
  logic [15:0] hr;
  logic [15:0] hi;

  assign hr = held[15:0];
  assign hi = held[31:16];

  // E+4 PARTIAL PRODUCTS
  // Each 16x16 product is split at the held operand's byte boundary, and
  // each held byte meets its own copy of the streamed element. A stream
  // register then feeds one 8x16 multiply, and each multiply with its adder
  // fits the cycle after the element select.
  logic s4_clk;

  det_clock_gate u_cg_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  logic [PARTIAL_BITS-1:0] rr_high;   // hr[15:8] * sr
  logic [PARTIAL_BITS-1:0] rr_low;    // hr[7:0] * sr
  logic [PARTIAL_BITS-1:0] ii_high;   // hi[15:8] * si
  logic [PARTIAL_BITS-1:0] ii_low;
  logic [PARTIAL_BITS-1:0] ri_high;   // hr[15:8] * si
  logic [PARTIAL_BITS-1:0] ri_low;
  logic [PARTIAL_BITS-1:0] ir_high;   // hi[15:8] * sr
  logic [PARTIAL_BITS-1:0] ir_low;

  always_ff @(posedge s4_clk) begin
    rr_high <= multiply_high(hr[15:8], stream[1][15:0]);
    rr_low <= multiply_low(hr[7:0], stream[0][15:0]);
    ri_high <= multiply_high(hr[15:8], stream[1][31:16]);
    ri_low <= multiply_low(hr[7:0], stream[0][31:16]);
    ii_high <= multiply_high(hi[15:8], stream[3][31:16]);
    ii_low <= multiply_low(hi[7:0], stream[2][31:16]);
    ir_high <= multiply_high(hi[15:8], stream[3][15:0]);
    ir_low <= multiply_low(hi[7:0], stream[2][15:0]);
  end

  // E+5 COMPLEX SUMS
  logic s5_clk;

  det_clock_gate u_cg_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  logic [SUM_BITS-1:0] sum_re;
  logic [SUM_BITS-1:0] sum_im;

  always_ff @(posedge s5_clk) begin
    sum_re <= join_partials(rr_high, rr_low) - join_partials(ii_high, ii_low);
    sum_im <= join_partials(ri_high, ri_low) + join_partials(ir_high, ir_low);
  end

  // E+6 ACCUMULATE
  logic s6_clk;

  det_clock_gate u_cg_s6 (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    acc_re <= (s5_first ? '0 : acc_re) + {{EXTEND_BITS{sum_re[SUM_BITS-1]}}, sum_re};
    acc_im <= (s5_first ? '0 : acc_im) + {{EXTEND_BITS{sum_im[SUM_BITS-1]}}, sum_im};
  end

endmodule
