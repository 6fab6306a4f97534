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
  output logic         sat              // pulse: STATUS.seed_sat
);
endmodule
