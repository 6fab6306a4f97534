// Quadrant station of the collector: takes the result of one row group per cycle.
module det_col_station #(
  parameter int GROUPS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               window_beat,
  input  logic [GROUPS-1:0][63:0]  res_data,
  input  logic [GROUPS-1:0][3:0]   res_sat,
  output logic [63:0]              data,
  output logic [3:0]               sat
);

  localparam int PARTS = 4;              // 16-bit parts, each with its flag
  localparam int COPIES = 2 * PARTS;     // select copies, one per byte

  logic [2:0]        next_beat;
  logic [GROUPS-1:0] next_select;

  // The keep attribute holds the copies apart in synthesis, so that no select
  // bit drives more than about 20 loads.
  (* keep *) logic [GROUPS-1:0] select [COPIES];

  // GROUP SELECT
  // Row group g is taken at the end of the cycle with window beat g.
  assign next_beat = window_beat + 3'd1;

  for (genvar group = 0; group < GROUPS; group++) begin : g_next
    assign next_select[group] = next_beat == 3'(group);
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select[copy] <= '0;
      end else begin
        select[copy] <= next_select;
      end
    end
  end

  // DATA GATE
  // The data register loads in the window beats that take a row group, when
  // its select is one-hot, and during the core reset. The collector root
  // reads it only in the beat after each of those.
  logic data_enable;
  logic data_clk;

  assign data_enable = |select[0] || !rst_n;

  det_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // GROUP MUX
  // The low byte of a part and its flag use one copy, the high byte the other.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [15:0] part_data;
    logic        part_sat;

    always_comb begin
      part_data = 16'd0;
      part_sat = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        part_data[7:0] = part_data[7:0] | (res_data[group][16 * part +: 8] & {8{select[2 * part][group]}});
        part_data[15:8] = part_data[15:8] | (res_data[group][16 * part + 8 +: 8] & {8{select[2 * part + 1][group]}});
        part_sat = part_sat | (res_sat[group][part] & select[2 * part][group]);
      end
    end

    always_ff @(posedge data_clk) begin
      data[16 * part +: 16] <= part_data;
    end

    always_ff @(posedge clk) begin
      sat[part] <= part_sat;
    end
  end

endmodule
