// Reset synchronizer: asserts at once, releases after two edges.
module det_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,               // pass rst_in_n straight through
  output logic rst_out_n
);
endmodule
