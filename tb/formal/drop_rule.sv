module drop_rule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic        run_accept,
  input  logic        wr_grant,
  input  logic        diag_take,
  input  logic        seed_done,
  input  logic [1:0]  seed_done_buf,
  input  logic        drain_take,
  input  logic        drain_free
);
  logic [1:0] fill_buf;
  logic       fill_free;
  logic       frame_begin, frame_drop, frame_done;
  logic [7:0] frame_exp, frame_tag;
  logic       started = 1'b0;

  det_ingress u_ingress (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n),
    .in_data(in_data), .in_first(in_first), .in_last(in_last), .in_valid(in_valid), .in_ready(),
    .run_accept(run_accept), .fill_buf(fill_buf), .fill_free(fill_free),
    .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .frame_error(), .beat_drop(),
    .wr_req(), .wr_mf(), .wr_addr(), .wr_data(), .wr_grant(wr_grant),
    .diag_valid(), .diag(), .diag_take(diag_take), .seed_cancel()
  );

  det_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n),
    .frame_begin(frame_begin), .frame_drop(frame_drop), .frame_done(frame_done),
    .frame_exp(frame_exp), .frame_tag(frame_tag), .fill_buf(fill_buf), .fill_free(fill_free),
    .seed_done(seed_done), .seed_done_buf(seed_done_buf),
    .drain_valid(), .drain_buf(), .drain_exp(), .drain_tag(),
    .drain_take(drain_take), .drain_free(drain_free),
    .gram_ce(), .gram_addr(), .iter_ce(), .iter_we(), .iter_addr(), .prod_ce(), .prod_we(), .prod_addr(),
    .mf_ce(), .mf_addr(), .out_ce(), .out_addr(), .stream_gram(), .stream_store(), .stream_valid(),
    .stream_k(), .stream_buf(), .stream_shift(), .held_source(), .held_group(), .held_buf(), .held_store(),
    .held_row(), .store_write(), .store_write_row(), .window_beat(), .col_twos(), .col_diag(), .col_count()
  );

  always @(posedge clk) started <= 1'b1;
  always @(posedge clk) if (!started) assume (!rst_n);
  always @* if (rst_n && started && frame_drop && !frame_begin) assert (u_sequencer.u_buffers.in_state[fill_buf] == 2'd1);
endmodule
