// Register port handshake on cfg_clk and its crossing to core_clk.
module det_reg_bridge (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,       // cfg reset synchronizer output
  input  logic         cfg_link_rst_n,  // crossing reset, cfg side (either reset)
  input  logic         core_clk,
  input  logic         core_link_rst_n, // crossing reset, core side (either reset)
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         acc_valid,       // core_clk pulse to det_regs
  output logic         acc_write,
  output logic [3:0]   acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic [31:0]  acc_rdata
);
endmodule
