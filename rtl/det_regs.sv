// Core-side registers and run control.
module det_regs #(
  parameter int NUM_TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc_valid,       // pulse: perform one access
  input  logic         acc_write,
  input  logic [3:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,       // registered at the access, held until the next
  output logic         run_accept,      // run active and frames still to accept
  input  logic         frame_done,      // pulse: a good frame accepted
  input  logic         frame_sent,      // pulse: an egress frame sent
  input  logic [4:0]   sat_inc,         // saturated parts in this cycle's result row
  input  logic         frame_error,
  input  logic         beat_drop,
  input  logic         seed_sat
);
endmodule
