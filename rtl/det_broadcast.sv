// Operand broadcast: root registers, slot row stores and quadrant stations.
module det_broadcast #(
  parameter int NUM_TILES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // COMMANDS, valid in the cycle that ends at the read edge
  input  logic                          stream_gram,
  input  logic [1:0][7:0]               stream_store,     // one-hot row of the store of slot A or B
  input  logic                          stream_valid,
  input  logic [2:0]                    stream_k,
  input  logic                          stream_buf,
  input  logic                          stream_shift,
  input  logic [2:0]                    held_source,      // {matched filter, product, iterate}
  input  logic [1:0]                    held_group,
  input  logic                          held_buf,
  input  logic [1:0]                    held_store,
  input  logic [2:0]                    held_row,
  input  logic [1:0]                    store_write,      // valid one cycle before the write edge
  input  logic [2:0]                    store_write_row,

  // OPERANDS
  input  logic [255:0]                  gram_rdata,
  input  logic [255:0]                  iter_rdata,
  input  logic [255:0]                  prod_rdata,
  input  logic [255:0]                  mf_rdata,
  input  logic [255:0]                  result_row,       // collector root, for X3 rows

  // TILES
  output logic [NUM_TILES-1:0][63:0]    tile_stream,
  output logic [NUM_TILES-1:0]          tile_stream_valid,
  output logic [NUM_TILES-1:0][2:0]     tile_stream_k,
  output logic [NUM_TILES-1:0]          tile_stream_buf,
  output logic [NUM_TILES-1:0]          tile_shift,
  output logic [NUM_TILES-1:0][255:0]   tile_held,
  output logic [NUM_TILES-1:0]          tile_held_load,
  output logic [NUM_TILES-1:0]          tile_held_buf,
  output logic [NUM_TILES-1:0]          tile_rst_n
);

  localparam int GROUPS = NUM_TILES / 4;
  localparam int PARTS = 16;            // 16-bit parts of a row
  localparam int HELD_COPIES = 32;      // one per byte
  localparam int RESULT_COPIES = 64;    // one per 4 bits

  // READ EDGE
  // The source selects are held in equal copies, so that no register bit
  // drives more than about 20 loads. The keep attribute stops synthesis from
  // merging them again.
  (* keep *) logic       gram_select [PARTS];
  (* keep *) logic [2:0] held_select [HELD_COPIES];
  logic       read_valid;
  logic [2:0] read_k;
  logic       read_buf;
  logic       read_shift;
  logic       read_held_valid;
  logic [1:0] read_held_group;
  logic       read_held_buf;
  logic [1:0] capture_store;
  logic [2:0] capture_row;

  for (genvar part = 0; part < PARTS; part++) begin : g_gram_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gram_select[part] <= 1'b0;
      end else begin
        gram_select[part] <= stream_gram;
      end
    end
  end

  for (genvar copy = 0; copy < HELD_COPIES; copy++) begin : g_held_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_select[copy] <= 3'b000;
      end else begin
        held_select[copy] <= held_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_held_valid <= 1'b0;
      capture_store <= 2'b00;
    end else begin
      read_valid <= stream_valid;
      read_held_valid <= |held_source;
      capture_store <= held_store;
    end
  end

  always_ff @(posedge clk) begin
    read_k <= stream_k;
    read_buf <= stream_buf;
    read_shift <= stream_shift;
    read_held_group <= held_group;
    read_held_buf <= held_buf;
    capture_row <= held_row;
  end

  // ROW STORES
  // P passes capture the iterate row at the root edge. X3 rows come from the
  // collector root at the edge the iterate SRAM writes them. The two never
  // fall on one edge.
  logic [1:0]   result_store;
  logic [2:0]   result_store_row;
  (* keep *) logic result_select [RESULT_COPIES];
  logic [255:0] store_data;
  logic [255:0] store_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_store <= 2'b00;
    end else begin
      result_store <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    result_store_row <= store_write_row;
  end

  for (genvar copy = 0; copy < RESULT_COPIES; copy++) begin : g_store_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_select[copy] <= 1'b0;
      end else begin
        result_select[copy] <= |store_write;
      end
    end

    assign store_data[4 * copy +: 4] = result_select[copy] ? result_row[4 * copy +: 4] : iter_rdata[4 * copy +: 4];
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_store
    det_row_store u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (capture_store[slot] || result_store[slot]),
      .write_row    (result_store[slot] ? result_store_row : capture_row),
      .write_data   (store_data),
      .read_rows    (stream_store[slot]),
      .read_data    (store_rdata[slot])
    );
  end

  // ROOT
  // Each station reads its own copy of the held-row valid, which drives its
  // clock gates and load flags. The keep attribute holds the copies apart.
  logic [255:0] root_stream;
  logic [255:0] root_held;
  logic         root_valid;
  logic [2:0]   root_k;
  logic         root_buf;
  logic         root_shift;
  (* keep *) logic root_held_valid [4];
  logic [1:0]   root_held_group;
  logic         root_held_buf;

  // The root rows load only at the edge after their read edge, and during
  // the core reset, in which they follow their inputs as they did ungated.
  logic stream_enable;
  logic held_enable;
  logic stream_clk;
  logic held_clk;

  assign stream_enable = read_valid || !rst_n;
  assign held_enable = read_held_valid || !rst_n;

  det_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  det_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_root_stream
    always_ff @(posedge stream_clk) begin
      root_stream[16 * part +: 16] <= (gram_rdata[16 * part +: 16] & {16{gram_select[part]}}) | store_rdata[0][16 * part +: 16] | store_rdata[1][16 * part +: 16];
    end
  end

  for (genvar copy = 0; copy < HELD_COPIES; copy++) begin : g_root_held
    always_ff @(posedge held_clk) begin
      root_held[8 * copy +: 8] <= (iter_rdata[8 * copy +: 8] & {8{held_select[copy][0]}}) | (prod_rdata[8 * copy +: 8] & {8{held_select[copy][1]}}) | (mf_rdata[8 * copy +: 8] & {8{held_select[copy][2]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= read_valid;
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_root_held_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        root_held_valid[column] <= 1'b0;
      end else begin
        root_held_valid[column] <= read_held_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    root_k <= read_k;
    root_buf <= read_buf;
    root_shift <= read_shift;
    root_held_group <= read_held_group;
    root_held_buf <= read_held_buf;
  end

  // QUADRANT STATIONS
  for (genvar column = 0; column < 4; column++) begin : g_station
    localparam int FIRST = column * GROUPS;

    logic [63:0]       station_stream;
    logic              station_valid;
    logic [2:0]        station_k;
    logic              station_buf;
    logic              station_shift;
    logic [255:0]      station_held;
    logic [GROUPS-1:0] station_held_load;
    logic              station_held_buf;
    logic              station_rst_n;

    det_bc_station #(
      .GROUPS (GROUPS)
    ) u_station (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .stream            (root_stream[64 * column +: 64]),
      .stream_valid      (root_valid),
      .stream_k          (root_k),
      .stream_buf        (root_buf),
      .stream_shift      (root_shift),
      .held              (root_held),
      .held_valid        (root_held_valid[column]),
      .held_group        (root_held_group),
      .held_buf          (root_held_buf),
      .tile_stream       (station_stream),
      .tile_stream_valid (station_valid),
      .tile_stream_k     (station_k),
      .tile_stream_buf   (station_buf),
      .tile_shift        (station_shift),
      .tile_held         (station_held),
      .tile_held_load    (station_held_load),
      .tile_held_buf     (station_held_buf),
      .tile_rst_n        (station_rst_n)
    );

    for (genvar group = 0; group < GROUPS; group++) begin : g_tile
      assign tile_stream[FIRST + group] = station_stream;
      assign tile_stream_valid[FIRST + group] = station_valid;
      assign tile_stream_k[FIRST + group] = station_k;
      assign tile_stream_buf[FIRST + group] = station_buf;
      assign tile_shift[FIRST + group] = station_shift;
      assign tile_held[FIRST + group] = station_held;
      assign tile_held_load[FIRST + group] = station_held_load[group];
      assign tile_held_buf[FIRST + group] = station_held_buf;
      assign tile_rst_n[FIRST + group] = station_rst_n;
    end
  end

endmodule
