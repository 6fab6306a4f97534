// Two held-row buffers and the element select of the current beat.
module det_held_row
  import det_pkg::ROW_BITS, det_pkg::ELEM_BITS;
#(
  parameter int SELECT_COPIES = 16
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic                          load_buf,
  input  logic [ROW_BITS-1:0]           row_in,
  input  logic [SELECT_COPIES-1:0][2:0] select_k,    // equal copies
  input  logic [SELECT_COPIES-1:0]      select_buf,  // equal copies
  output logic [ELEM_BITS-1:0]          element
);

  localparam int ELEMENTS = ROW_BITS / ELEM_BITS;
  localparam int SLICE_BITS = ELEM_BITS / SELECT_COPIES;

  logic [ELEMENTS-1:0][ELEM_BITS-1:0] held [2];

  // BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic                               buffer_clk;
    logic [ELEMENTS-1:0][ELEM_BITS-1:0] row;

    det_clock_gate u_cg (
      .clk         (clk),
      .enable      (load && (load_buf == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      row <= row_in;
    end

    assign held[b] = row;
  end

  // ELEMENT SELECT
  // Select copy s steers slice s of the element, so that one select register
  // drives the mux inputs of two element bits and not all 32.
  for (genvar s = 0; s < SELECT_COPIES; s++) begin : g_slice
    assign element[s*SLICE_BITS +: SLICE_BITS] = held[select_buf[s]][select_k[s]][s*SLICE_BITS +: SLICE_BITS];
  end

endmodule
