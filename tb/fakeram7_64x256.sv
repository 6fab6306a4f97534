// Behavioural model of the 64x256 single-port SRAM macro.
`timescale 1ns/1ps
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Read data is only defined in the cycle after a read, as on the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
      det_sram_trace_pkg::record(longint'($realtime * 1000.0), $sformatf("%m"), we_in, int'(addr_in), wd_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
