// Egress link: reads a buffer's twelve result words and sends its frame.
module det_egress (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         frame_sent       // pulse: out_last transferred
);
endmodule
