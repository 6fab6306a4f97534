// Shift, round half away from zero and saturate one accumulator part.
module det_round_sat
  import det_pkg::ACC_BITS, det_pkg::SHIFT_P, det_pkg::SHIFT_X;
(
  input  logic [ACC_BITS-1:0] acc,
  input  logic                shift_x,    // 0: SHIFT_P, 1: SHIFT_X
  output logic [15:0]         result,
  output logic                saturated
);

  localparam int BIASED_BITS = ACC_BITS + 1;
  localparam int SHIFTED_BITS = BIASED_BITS - SHIFT_P;

  logic                    negative;
  logic [BIASED_BITS-1:0]  bias;
  logic [BIASED_BITS-1:0]  biased;
  logic [SHIFTED_BITS-1:0] shifted;
  logic                    fits;

  // Both signs are one sum: a negative value takes a bias one lower, so that
  // the arithmetic shift rounds its ties away from zero too. The sum is one
  // bit wider than the accumulator, so that no accumulator value overflows.
  assign negative = acc[ACC_BITS-1];
  assign bias = (shift_x ? BIASED_BITS'(1) << (SHIFT_X - 1) : BIASED_BITS'(1) << (SHIFT_P - 1)) - BIASED_BITS'(negative);
  assign biased = {acc[ACC_BITS-1], acc} + bias;

  // ARITHMETIC SHIFT
  assign shifted = shift_x ? SHIFTED_BITS'({{(SHIFT_X - SHIFT_P){biased[BIASED_BITS-1]}}, biased[BIASED_BITS-1:SHIFT_X]}) : biased[BIASED_BITS-1:SHIFT_P];

  // CLAMP
  assign fits = (shifted[SHIFTED_BITS-1:15] == '0) || (shifted[SHIFTED_BITS-1:15] == '1);
  assign saturated = !fits;
  assign result = fits ? shifted[15:0] : (shifted[SHIFTED_BITS-1] ? 16'h8000 : 16'h7fff);

endmodule
