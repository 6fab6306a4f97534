// Eight-row operand store of one slot, read like an SRAM.
module det_row_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,     // the row takes write_data at the end of this cycle
  input  logic [2:0]   write_row,
  input  logic [255:0] write_data,
  input  logic [7:0]   read_rows,        // one-hot or 0, registered at the read edge
  output logic [255:0] read_data         // valid in the cycle after the read edge, else 0
);

  localparam int PARTS = 16;             // read select copies, one per 16-bit part

  logic [7:0]   row_enable;
  logic [7:0]   row_clk;
  logic [7:0][255:0] rows;
  logic [7:0]   read_select [PARTS];

  // ROWS
  for (genvar row = 0; row < 8; row++) begin : g_row
    assign row_enable[row] = write_enable && write_row == 3'(row);

    det_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [255:0] row_value;

    always_ff @(posedge row_clk[row]) begin
      row_value <= write_data;
    end

    assign rows[row] = row_value;
  end

  // READ PORT
  // The row select is cloned per 16-bit part to keep its fanout low.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [15:0] part_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[part] <= 8'd0;
      end else begin
        read_select[part] <= read_rows;
      end
    end

    always_comb begin
      part_data = 16'd0;
      for (int row = 0; row < 8; row++) begin
        part_data = part_data | (rows[row][16 * part +: 16] & {16{read_select[part][row]}});
      end
    end

    assign read_data[16 * part +: 16] = part_data;
  end

endmodule
