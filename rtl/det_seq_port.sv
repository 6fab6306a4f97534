// SRAM pin mux: the compute schedule first, one other user on the free edges.
module det_seq_port (
  input  logic         compute_ce,       // registered, the SRAM takes it at the end of this cycle
  input  logic         compute_we,
  input  logic [5:0]   compute_addr,
  input  logic [255:0] compute_wdata,
  input  logic         user_req,
  input  logic         user_we,
  input  logic [5:0]   user_addr,
  input  logic [255:0] user_wdata,
  output logic         user_grant,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata
);

  assign user_grant = user_req & ~compute_ce;

  assign sram_ce = compute_ce | user_req;
  assign sram_we = compute_ce ? compute_we : user_we;
  assign sram_addr = compute_ce ? compute_addr : user_addr;

  // The write data follows the grant rather than compute_ce, which keeps the
  // 256 data selects off the command register. The two differ only when the
  // SRAM is idle.
  assign sram_wdata = user_grant ? user_wdata : compute_wdata;

endmodule
