module buffers_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_begin,
  input  logic       frame_drop,
  input  logic       frame_done,
  input  logic [7:0] frame_exp,
  input  logic [7:0] frame_tag,
  input  logic       seed_done,
  input  logic [1:0] seed_done_buf,
  input  logic       go,
  input  logic       start_near,
  input  logic       pair_end,
  input  logic       pair_end_parity,
  input  logic       apply_done,
  input  logic [1:0] apply_done_buf,
  input  logic       drain_take,
  input  logic       drain_free
);
  localparam int W = 2 + 1 + 1 + 1 + 1 + 1 + 2 + 8 + 8;
  logic [W-1:0] o, o_m;
  logic started = 1'b0;

  det_seq_buffers u_ref (
    .clk(clk), .rst_n(rst_n), .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .fill_buf(o[1:0]), .fill_free(o[2]),
    .seed_done(seed_done), .seed_done_buf(seed_done_buf),
    .start_ok(o[3]), .start_parity(o[4]), .start_b_valid(o[5]),
    .pair_start(go && o[3]), .start_near(start_near), .pair_end(pair_end), .pair_end_parity(pair_end_parity),
    .apply_done(apply_done), .apply_done_buf(apply_done_buf),
    .drain_valid(o[6]), .drain_buf(o[8:7]), .drain_exp(o[16:9]), .drain_tag(o[24:17]),
    .drain_take(drain_take), .drain_free(drain_free)
  );

  `MUTANT u_mut (
    .clk(clk), .rst_n(rst_n), .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .fill_buf(o_m[1:0]), .fill_free(o_m[2]),
    .seed_done(seed_done), .seed_done_buf(seed_done_buf),
    .start_ok(o_m[3]), .start_parity(o_m[4]), .start_b_valid(o_m[5]),
    .pair_start(go && o_m[3]), .start_near(start_near), .pair_end(pair_end), .pair_end_parity(pair_end_parity),
    .apply_done(apply_done), .apply_done_buf(apply_done_buf),
    .drain_valid(o_m[6]), .drain_buf(o_m[8:7]), .drain_exp(o_m[16:9]), .drain_tag(o_m[24:17]),
    .drain_take(drain_take), .drain_free(drain_free)
  );

  // A drop only ends a frame begun into fill_buf, which is then filling.
  always @* if (frame_drop && !frame_begin) assume (u_ref.in_state[o[1:0]] == 2'd1);
  // The design starts in reset.
  always @(posedge clk) started <= 1'b1;
  always @(posedge clk) if (!started) assume (!rst_n);
  always @* assert (o == o_m);
endmodule
