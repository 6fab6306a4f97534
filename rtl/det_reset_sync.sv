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

  assign rst_out_n = test_mode ? rst_in_n : reset_q;

endmodule
