// Result collector: quadrant stations, row assembly, 2I - P and saturation count.
module det_collector #(
  parameter int NUM_TILES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  window_beat,
  input  logic [NUM_TILES-1:0][63:0]  res_data,
  input  logic [NUM_TILES-1:0][3:0]   res_sat,
  input  logic                        twos,          // P pass: write 2I - P, one cycle ahead of the root edge
  input  logic [2:0]                  diag,          // element on the diagonal of this row
  input  logic                        count,         // valid slot and present row group
  output logic [255:0]                row,
  output logic [4:0]                  sat_inc
);

  localparam int GROUPS = NUM_TILES / 4;
  localparam int TWOS_COPIES = 32;       // one per byte of the row

  logic [3:0][63:0] station_data;
  logic [3:0][3:0]  station_sat;

  // QUADRANT STATIONS
  for (genvar column = 0; column < 4; column++) begin : g_station
    det_col_station #(
      .GROUPS (GROUPS)
    ) u_station (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .window_beat (window_beat),
      .res_data    (res_data[column * GROUPS +: GROUPS]),
      .res_sat     (res_sat[column * GROUPS +: GROUPS]),
      .data        (station_data[column]),
      .sat         (station_sat[column])
    );
  end

  // PASS KIND
  // The P pass flag is registered here in one copy per byte, so that no copy
  // drives more than about 20 loads. The keep attribute holds them apart.
  (* keep *) logic twos_copy [TWOS_COPIES];

  for (genvar copy = 0; copy < TWOS_COPIES; copy++) begin : g_twos
    always_ff @(posedge clk) begin
      twos_copy[copy] <= twos;
    end
  end

  // ROW GATE
  // The row loads only when it will be written, in the cycle of count, and
  // during the core reset.
  logic row_enable;
  logic row_clk;

  assign row_enable = count || !rst_n;

  det_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // 2I - P
  // Element e sits in station e / 2, lane e % 2. The diagonal real part
  // becomes 32768 - p, every other part -p, both saturated to 16 bits.
  logic [15:0] parts [16];
  logic [15:0] result [16];
  logic [15:0] flagged;

  for (genvar part = 0; part < 16; part++) begin : g_part
    localparam int ELEMENT = part / 2;
    localparam bit IMAGINARY = part % 2 == 1;

    logic        on_diagonal;
    logic        negate_clamps;
    logic        diagonal_clamps;
    logic [15:0] negated;
    logic [15:0] from_two;
    logic [15:0] twos_value;
    logic        twos_flag;

    assign parts[part] = station_data[part / 4][16 * (part % 4) +: 16];

    assign on_diagonal = !IMAGINARY && diag == 3'(ELEMENT);
    assign negate_clamps = parts[part] == 16'h8000;
    assign diagonal_clamps = parts[part][15] || parts[part] == 16'd0;
    assign negated = negate_clamps ? 16'h7fff : 16'd0 - parts[part];
    assign from_two = diagonal_clamps ? 16'h7fff : 16'h8000 - parts[part];

    assign twos_value = on_diagonal ? from_two : negated;
    assign twos_flag = on_diagonal ? diagonal_clamps : negate_clamps;

    // The low byte and the flag use one copy, the high byte the other.
    assign result[part][7:0] = twos_copy[2 * part] ? twos_value[7:0] : parts[part][7:0];
    assign result[part][15:8] = twos_copy[2 * part + 1] ? twos_value[15:8] : parts[part][15:8];
    assign flagged[part] = station_sat[part / 4][part % 4] || (twos_copy[2 * part] && twos_flag);

    always_ff @(posedge row_clk) begin
      row[16 * part +: 16] <= result[part];
    end
  end

  // SATURATION COUNT
  logic [4:0] flagged_count;

  always_comb begin
    flagged_count = 5'd0;
    for (int part = 0; part < 16; part++) begin
      flagged_count = flagged_count + 5'(flagged[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_inc <= 5'd0;
    end else begin
      sat_inc <= count ? flagged_count : 5'd0;
    end
  end

endmodule
