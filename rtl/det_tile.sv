// One array tile: two complex multiply-accumulate lanes on a held row.
module det_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,       // synchronous, from the broadcast stations
  input  logic [63:0]  bc_stream,        // elements 2c and 2c+1 of streamed row k
  input  logic         bc_stream_valid,
  input  logic [2:0]   bc_stream_k,
  input  logic         bc_stream_buf,    // held buffer used by this beat
  input  logic         bc_shift,         // 0: shift 13, 1: shift 14
  input  logic [255:0] bc_held,
  input  logic         bc_held_load,     // this tile's row group is on bc_held
  input  logic         bc_held_buf,      // held buffer to load
  output logic [63:0]  res_data,
  output logic [3:0]   res_sat,          // {lane1 im, lane1 re, lane0 im, lane0 re}
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,          // scan is stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  import det_pkg::BEAT_BITS, det_pkg::ELEM_BITS, det_pkg::ACC_BITS;

  localparam int STREAM_COPIES = 4;
  localparam int SELECT_COPIES = 16;

  assign scan_out = '0;

  // E+3 INPUT REGISTERS
  logic s3_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= bc_stream_valid;
    end
  end

  logic s3_clk;

  det_clock_gate u_cg_s3 (
    .clk         (core_clk),
    .enable      (bc_stream_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // The stream slice and the element select are held in equal copies, so
  // that no register bit drives more than 24 loads. The keep attribute stops
  // synthesis from merging them again. The first and last beat flags are
  // decoded ahead of the register to keep that logic off the select copies.
  (* keep *) logic [STREAM_COPIES-1:0][BEAT_BITS-1:0] s3_stream;   // one copy per held byte
  (* keep *) logic [SELECT_COPIES-1:0][2:0]           s3_k;
  (* keep *) logic [SELECT_COPIES-1:0]                s3_buf;
  logic                                               s3_first;
  logic                                               s3_last;
  logic                                               s3_shift;

  always_ff @(posedge s3_clk) begin
    s3_stream <= {STREAM_COPIES{bc_stream}};
    s3_k <= {SELECT_COPIES{bc_stream_k}};
    s3_buf <= {SELECT_COPIES{bc_stream_buf}};
    s3_first <= (bc_stream_k == 3'd0);
    s3_last <= (bc_stream_k == 3'd7);
    s3_shift <= bc_shift;
  end

  // HELD ROW
  logic [ELEM_BITS-1:0] held_element;

  det_held_row #(
    .SELECT_COPIES (SELECT_COPIES)
  ) u_held (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .load       (bc_held_load),
    .load_buf   (bc_held_buf),
    .row_in     (bc_held),
    .select_k   (s3_k),
    .select_buf (s3_buf),
    .element    (held_element)
  );

  // PIPELINE CONTROL
  logic s4_valid;
  logic s4_first;
  logic s4_last;
  logic s5_valid;
  logic s5_first;
  logic s5_last;
  logic s6_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s6_last <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_first <= s3_valid && s3_first;
      s4_last <= s3_valid && s3_last;
      s5_valid <= s4_valid;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s6_last <= s5_last;
    end
  end

  // The shift travels with its beat and is read only with s6_last.
  logic s4_shift;
  logic s5_shift;
  logic s6_shift;

  always_ff @(posedge core_clk) begin
    s4_shift <= s3_shift;
    s5_shift <= s4_shift;
    s6_shift <= s5_shift;
  end

  // LANES
  logic [1:0][ACC_BITS-1:0] acc_re;
  logic [1:0][ACC_BITS-1:0] acc_im;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [STREAM_COPIES-1:0][ELEM_BITS-1:0] stream;

    for (genvar c = 0; c < STREAM_COPIES; c++) begin : g_copy
      assign stream[c] = s3_stream[c][l*ELEM_BITS +: ELEM_BITS];
    end

    det_mac_lane u_lane (
      .clk      (core_clk),
      .scan_en  (scan_en),
      .held     (held_element),
      .stream   (stream),
      .s3_valid (s3_valid),
      .s4_valid (s4_valid),
      .s5_valid (s5_valid),
      .s5_first (s5_first),
      .acc_re   (acc_re[l]),
      .acc_im   (acc_im[l])
    );
  end

  // E+7 ROUND AND SATURATE
  logic [3:0][15:0] rounded;
  logic [3:0]       rounded_sat;

  for (genvar l = 0; l < 2; l++) begin : g_round
    det_round_sat u_re (
      .acc       (acc_re[l]),
      .shift_x   (s6_shift),
      .result    (rounded[2*l]),
      .saturated (rounded_sat[2*l])
    );

    det_round_sat u_im (
      .acc       (acc_im[l]),
      .shift_x   (s6_shift),
      .result    (rounded[2*l+1]),
      .saturated (rounded_sat[2*l+1])
    );
  end

  logic result_clk;

  det_clock_gate u_cg_result (
    .clk         (core_clk),
    .enable      (s6_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= rounded;
    res_sat <= rounded_sat;
  end

endmodule
