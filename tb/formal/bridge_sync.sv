// Two-stage synchronizer whose first stage may resolve late, for the bridge proofs.
module det_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Left undriven, so that the proof takes it as a free input. The harness
  // allows it only where d has just changed, so that a metastable first
  // stage keeps its old value for one more edge.
  logic late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      if (!late) begin
        meta <= d;
      end
      q <= meta;
    end
  end

endmodule
