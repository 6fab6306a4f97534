// Quadrant station of the collector: takes the result of one row group per cycle.
module det_col_station #(
  parameter int GROUPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               window_beat,
  input  logic [GROUPS-1:0][63:0]  res_data,
  input  logic [GROUPS-1:0][3:0]   res_sat,
  output logic [63:0]              data,
  output logic [3:0]               sat
);

  localparam int PARTS = 4;              // select copies, one per 16-bit part and its flag

  logic [2:0]        next_beat;
  logic [GROUPS-1:0] next_select;
  logic [GROUPS-1:0] select [PARTS];

  // GROUP SELECT
  // Row group g is taken at the end of the cycle with window beat g.
  assign next_beat = window_beat + 3'd1;

  for (genvar group = 0; group < GROUPS; group++) begin : g_next
    assign next_select[group] = next_beat == 3'(group);
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [15:0] part_data;
    logic        part_sat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select[part] <= '0;
      end else begin
        select[part] <= next_select;
      end
    end

    always_comb begin
      part_data = 16'd0;
      part_sat = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        part_data = part_data | (res_data[group][16 * part +: 16] & {16{select[part][group]}});
        part_sat = part_sat | (res_sat[group][part] & select[part][group]);
      end
    end

    always_ff @(posedge clk) begin
      data[16 * part +: 16] <= part_data;
      sat[part] <= part_sat;
    end
  end

endmodule
