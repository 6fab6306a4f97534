// Quadrant station of the broadcast: one register stage for the tiles of a column group.
module det_bc_station #(
  parameter int GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [63:0]                  stream,
  input  logic                         stream_valid,
  input  logic [2:0]                   stream_k,
  input  logic                         stream_buf,
  input  logic                         stream_shift,
  input  logic [255:0]                 held,
  input  logic                         held_valid,      // this station's own copy
  input  logic [1:0]                   held_group,
  input  logic                         held_buf,
  output logic [63:0]                  tile_stream,
  output logic                         tile_stream_valid,
  output logic [2:0]                   tile_stream_k,
  output logic                         tile_stream_buf,
  output logic                         tile_shift,
  output logic [255:0]                 tile_held,
  output logic [GROUPS-1:0]            tile_held_load,
  output logic                         tile_held_buf,
  output logic                         tile_rst_n
);

  logic reset_stage;

  // DATA
  // The data registers load only with their valid. Each enable also stays
  // high through the core reset, so that the registers follow their inputs
  // there as they did without the gates.
  logic stream_enable;
  logic held_enable;
  logic stream_clk;
  logic held_clk;

  assign stream_enable = stream_valid || !rst_n;
  assign held_enable = held_valid || !rst_n;

  det_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    tile_stream <= stream;
  end

  det_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    tile_held <= held;
  end

  always_ff @(posedge clk) begin
    tile_stream_k <= stream_k;
    tile_stream_buf <= stream_buf;
    tile_shift <= stream_shift;
    tile_held_buf <= held_buf;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_stream_valid <= 1'b0;
      tile_held_load <= '0;
    end else begin
      tile_stream_valid <= stream_valid;
      for (int group = 0; group < GROUPS; group++) begin
        tile_held_load[group] <= held_valid && held_group == 2'(group);
      end
    end
  end

  // TILE RESET
  // Two stages, so that the tiles see the core reset from a register next to them.
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    tile_rst_n <= reset_stage;
  end

endmodule
