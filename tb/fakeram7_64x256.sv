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
  // The model drives X in the other cycles, which a two-state simulator
  // turns into 0 and so hides a design that takes the data bus without its
  // read. Runs given +sram_undefined=pattern get a changing pattern there
  // instead. The workload run goes without it, because the pattern would
  // toggle every read data net in the idle cycles of the gate-level run
  // whose activity gives the power figure, which a macro does not do.
  logic         unknown_probe;
  bit           four_state;
  bit           pattern;
  string        undefined_mode;
  bit   [63:0]  filler = 64'h9E37_79B9_7F4A_7C15;
  logic [255:0] undefined;

  initial begin
    #0;
    four_state = $isunknown(unknown_probe);
    pattern = $value$plusargs("sram_undefined=%s", undefined_mode) && undefined_mode == "pattern";
  end

  always_comb undefined = four_state || !pattern ? 'x : {filler, ~filler, {filler[31:0], filler[63:32]}, filler ^ 64'h5555_AAAA_3333_CCCC};

  always @(posedge clk) begin
    if (pattern)
      filler <= {filler[62:0], filler[63] ^ filler[62] ^ filler[60] ^ filler[59]};
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= undefined;
      end else begin
        rd_out <= memory[addr_in];
      end
      det_sram_trace_pkg::record(longint'($realtime * 1000.0), $sformatf("%m"), we_in, int'(addr_in), wd_in);
    end else begin
      rd_out <= undefined;
    end
  end

endmodule
