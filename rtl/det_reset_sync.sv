// Reset synchronizer whose output asserts and releases at clock edges.
module det_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,               // pass rst_in_n straight through
  output logic rst_out_n
);

  logic [1:0] stages;
  logic       reset_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The registers behind this drive use it as a synchronous reset, so it has
  // no asynchronous clear of its own: it falls at the first edge after the
  // input does and rises at the third edge after the input is released.
  always_ff @(posedge clk) begin
    reset_q <= stages[1];
  end

  // TEST BYPASS
  // The gate that passes rst_in_n is a library cell, so that test_mode at 0
  // blocks the raw reset right there. A multiplexer left to synthesis was
  // built with a consensus term through which the raw reset still reached
  // every register's data pin.
  logic test_mode_n;
  logic bypass_n;

  assign test_mode_n = ~test_mode;

  OR2x2_ASAP7_75t_L u_bypass (
    .A (rst_in_n),
    .B (test_mode_n),
    .Y (bypass_n)
  );

  assign rst_out_n = (reset_q | test_mode) & bypass_n;

endmodule
