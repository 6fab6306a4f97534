// Newton-Schulz detector node: tiles, SRAMs, broadcast, collector and control.
module det_node #(
  parameter int NUM_TILES = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = 17'd0;

  // RESETS
  logic rst_n;
  logic cfg_sync_rst_n;
  logic core_link_rst_n;
  logic cfg_link_rst_n;
  logic link_rst_in_n;

  assign link_rst_in_n = core_rst_n & cfg_rst_n;

  det_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  det_reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_sync_rst_n)
  );

  det_reset_sync u_reset_link_core (
    .clk       (core_clk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  det_reset_sync u_reset_link_cfg (
    .clk       (cfg_clk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_link_rst_n)
  );

  // REGISTER PORT
  logic        acc_valid;
  logic        acc_write;
  logic [3:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        run_accept;
  logic        frame_done;
  logic        frame_sent;
  logic [4:0]  sat_inc;
  logic        frame_error;
  logic        beat_drop;
  logic        seed_sat;

  det_reg_bridge u_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_sync_rst_n),
    .cfg_link_rst_n  (cfg_link_rst_n),
    .core_clk        (core_clk),
    .core_link_rst_n (core_link_rst_n),
    .port_rst_n      (link_rst_in_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata)
  );

  det_regs #(
    .NUM_TILES (NUM_TILES)
  ) u_regs (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .run_accept  (run_accept),
    .frame_done  (frame_done),
    .frame_sent  (frame_sent),
    .sat_inc     (sat_inc),
    .frame_error (frame_error),
    .beat_drop   (beat_drop),
    .seed_sat    (seed_sat)
  );

  // INGRESS AND SEED
  logic [1:0]   fill_buf;
  logic         fill_free;
  logic         frame_begin;
  logic         frame_drop;
  logic [7:0]   frame_exp;
  logic [7:0]   frame_tag;
  logic         in_wr_req;
  logic         in_wr_mf;
  logic [5:0]   in_wr_addr;
  logic [255:0] in_wr_data;
  logic         in_wr_grant;
  logic         gram_grant;
  logic         mf_grant;
  logic         diag_valid;
  logic [127:0] diag;
  logic         diag_take;
  logic         seed_cancel;

  det_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .port_rst_n  (core_rst_n),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .run_accept  (run_accept),
    .fill_buf    (fill_buf),
    .fill_free   (fill_free),
    .frame_begin (frame_begin),
    .frame_drop  (frame_drop),
    .frame_done  (frame_done),
    .frame_exp   (frame_exp),
    .frame_tag   (frame_tag),
    .frame_error (frame_error),
    .beat_drop   (beat_drop),
    .wr_req      (in_wr_req),
    .wr_mf       (in_wr_mf),
    .wr_addr     (in_wr_addr),
    .wr_data     (in_wr_data),
    .wr_grant    (in_wr_grant),
    .diag_valid  (diag_valid),
    .diag        (diag),
    .diag_take   (diag_take),
    .seed_cancel (seed_cancel)
  );

  assign in_wr_grant = gram_grant | mf_grant;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         seed_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         seed_wr_req;
  logic [5:0]   seed_wr_addr;
  logic [255:0] seed_wr_data;
  logic         seed_grant;
  logic         seed_done;
  logic [1:0]   seed_done_buf;

  det_seed u_seed (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .diag_valid (diag_valid),
    .diag       (diag),
    .diag_buf   (fill_buf),
    .diag_take  (diag_take),
    .cancel     (seed_cancel),
    .busy       (seed_busy),
    .wr_req     (seed_wr_req),
    .wr_addr    (seed_wr_addr),
    .wr_data    (seed_wr_data),
    .wr_grant   (seed_grant),
    .done       (seed_done),
    .done_buf   (seed_done_buf),
    .sat        (seed_sat),
    .scan_en    (scan_en)
  );

  // EGRESS
  logic         drain_valid;
  logic [1:0]   drain_buf;
  logic [7:0]   drain_exp;
  logic [7:0]   drain_tag;
  logic         drain_take;
  logic         drain_free;
  logic         out_rd_req;
  logic [5:0]   out_rd_addr;
  logic         out_rd_grant;
  logic [255:0] out_rdata;

  det_egress u_egress (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .port_rst_n  (core_rst_n),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .drain_valid (drain_valid),
    .drain_buf   (drain_buf),
    .drain_exp   (drain_exp),
    .drain_tag   (drain_tag),
    .drain_take  (drain_take),
    .drain_free  (drain_free),
    .rd_req      (out_rd_req),
    .rd_addr     (out_rd_addr),
    .rd_grant    (out_rd_grant),
    .rd_data     (out_rdata),
    .frame_sent  (frame_sent),
    .scan_en     (scan_en)
  );

  // SEQUENCER
  logic             gram_ce;
  logic [5:0]       gram_addr;
  logic             iter_ce;
  logic             iter_we;
  logic [5:0]       iter_addr;
  logic             prod_ce;
  logic             prod_we;
  logic [5:0]       prod_addr;
  logic             mf_ce;
  logic [5:0]       mf_addr;
  logic             out_ce;
  logic [5:0]       out_addr;
  logic             stream_gram;
  logic [1:0][7:0]  stream_store;
  logic             stream_valid;
  logic [2:0]       stream_k;
  logic             stream_buf;
  logic             stream_shift;
  logic [2:0]       held_source;
  logic [1:0]       held_group;
  logic             held_buf;
  logic [1:0]       held_store;
  logic [2:0]       held_row;
  logic [1:0]       store_write;
  logic [2:0]       store_write_row;
  logic [2:0]       window_beat;
  logic             col_twos;
  logic [2:0]       col_diag;
  logic             col_count;

  det_sequencer #(
    .NUM_TILES (NUM_TILES)
  ) u_sequencer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .frame_begin     (frame_begin),
    .frame_drop      (frame_drop),
    .frame_done      (frame_done),
    .frame_exp       (frame_exp),
    .frame_tag       (frame_tag),
    .fill_buf        (fill_buf),
    .fill_free       (fill_free),
    .seed_done       (seed_done),
    .seed_done_buf   (seed_done_buf),
    .drain_valid     (drain_valid),
    .drain_buf       (drain_buf),
    .drain_exp       (drain_exp),
    .drain_tag       (drain_tag),
    .drain_take      (drain_take),
    .drain_free      (drain_free),
    .gram_ce         (gram_ce),
    .gram_addr       (gram_addr),
    .iter_ce         (iter_ce),
    .iter_we         (iter_we),
    .iter_addr       (iter_addr),
    .prod_ce         (prod_ce),
    .prod_we         (prod_we),
    .prod_addr       (prod_addr),
    .mf_ce           (mf_ce),
    .mf_addr         (mf_addr),
    .out_ce          (out_ce),
    .out_addr        (out_addr),
    .stream_gram     (stream_gram),
    .stream_store    (stream_store),
    .stream_valid    (stream_valid),
    .stream_k        (stream_k),
    .stream_buf      (stream_buf),
    .stream_shift    (stream_shift),
    .held_source     (held_source),
    .held_group      (held_group),
    .held_buf        (held_buf),
    .held_store      (held_store),
    .held_row        (held_row),
    .store_write     (store_write),
    .store_write_row (store_write_row),
    .window_beat     (window_beat),
    .col_twos        (col_twos),
    .col_diag        (col_diag),
    .col_count       (col_count)
  );

  // SRAMS
  logic [255:0] result_row;
  logic [255:0] gram_rdata;
  logic [255:0] iter_rdata;
  logic [255:0] prod_rdata;
  logic [255:0] mf_rdata;

  logic         gram_sram_ce;
  logic         gram_sram_we;
  logic [5:0]   gram_sram_addr;
  logic [255:0] gram_sram_wdata;

  det_seq_port u_port_gram (
    .compute_ce    (gram_ce),
    .compute_we    (1'b0),
    .compute_addr  (gram_addr),
    .compute_wdata (in_wr_data),
    .user_req      (in_wr_req & ~in_wr_mf),
    .user_we       (1'b1),
    .user_addr     (in_wr_addr),
    .user_wdata    (in_wr_data),
    .user_grant    (gram_grant),
    .sram_ce       (gram_sram_ce),
    .sram_we       (gram_sram_we),
    .sram_addr     (gram_sram_addr),
    .sram_wdata    (gram_sram_wdata)
  );

  det_sram u_sram_gram (
    .clk   (core_clk),
    .ce    (gram_sram_ce),
    .we    (gram_sram_we),
    .addr  (gram_sram_addr),
    .wdata (gram_sram_wdata),
    .rdata (gram_rdata)
  );

  logic         iter_sram_ce;
  logic         iter_sram_we;
  logic [5:0]   iter_sram_addr;
  logic [255:0] iter_sram_wdata;

  det_seq_port u_port_iter (
    .compute_ce    (iter_ce),
    .compute_we    (iter_we),
    .compute_addr  (iter_addr),
    .compute_wdata (result_row),
    .user_req      (seed_wr_req),
    .user_we       (1'b1),
    .user_addr     (seed_wr_addr),
    .user_wdata    (seed_wr_data),
    .user_grant    (seed_grant),
    .sram_ce       (iter_sram_ce),
    .sram_we       (iter_sram_we),
    .sram_addr     (iter_sram_addr),
    .sram_wdata    (iter_sram_wdata)
  );

  det_sram u_sram_iter (
    .clk   (core_clk),
    .ce    (iter_sram_ce),
    .we    (iter_sram_we),
    .addr  (iter_sram_addr),
    .wdata (iter_sram_wdata),
    .rdata (iter_rdata)
  );

  // The product SRAM serves the compute schedule alone.
  det_sram u_sram_prod (
    .clk   (core_clk),
    .ce    (prod_ce),
    .we    (prod_we),
    .addr  (prod_addr),
    .wdata (result_row),
    .rdata (prod_rdata)
  );

  logic         mf_sram_ce;
  logic         mf_sram_we;
  logic [5:0]   mf_sram_addr;
  logic [255:0] mf_sram_wdata;

  det_seq_port u_port_mf (
    .compute_ce    (mf_ce),
    .compute_we    (1'b0),
    .compute_addr  (mf_addr),
    .compute_wdata (in_wr_data),
    .user_req      (in_wr_req & in_wr_mf),
    .user_we       (1'b1),
    .user_addr     (in_wr_addr),
    .user_wdata    (in_wr_data),
    .user_grant    (mf_grant),
    .sram_ce       (mf_sram_ce),
    .sram_we       (mf_sram_we),
    .sram_addr     (mf_sram_addr),
    .sram_wdata    (mf_sram_wdata)
  );

  det_sram u_sram_mf (
    .clk   (core_clk),
    .ce    (mf_sram_ce),
    .we    (mf_sram_we),
    .addr  (mf_sram_addr),
    .wdata (mf_sram_wdata),
    .rdata (mf_rdata)
  );

  logic         out_sram_ce;
  logic         out_sram_we;
  logic [5:0]   out_sram_addr;
  logic [255:0] out_sram_wdata;

  det_seq_port u_port_out (
    .compute_ce    (out_ce),
    .compute_we    (1'b1),
    .compute_addr  (out_addr),
    .compute_wdata (result_row),
    .user_req      (out_rd_req),
    .user_we       (1'b0),
    .user_addr     (out_rd_addr),
    .user_wdata    (result_row),
    .user_grant    (out_rd_grant),
    .sram_ce       (out_sram_ce),
    .sram_we       (out_sram_we),
    .sram_addr     (out_sram_addr),
    .sram_wdata    (out_sram_wdata)
  );

  det_sram u_sram_out (
    .clk   (core_clk),
    .ce    (out_sram_ce),
    .we    (out_sram_we),
    .addr  (out_sram_addr),
    .wdata (out_sram_wdata),
    .rdata (out_rdata)
  );

  // BROADCAST
  logic [NUM_TILES-1:0][63:0]  tile_stream;
  logic [NUM_TILES-1:0]        tile_stream_valid;
  logic [NUM_TILES-1:0][2:0]   tile_stream_k;
  logic [NUM_TILES-1:0]        tile_stream_buf;
  logic [NUM_TILES-1:0]        tile_shift;
  logic [NUM_TILES-1:0][255:0] tile_held;
  logic [NUM_TILES-1:0]        tile_held_load;
  logic [NUM_TILES-1:0]        tile_held_buf;
  logic [NUM_TILES-1:0]        tile_rst_n;

  det_broadcast #(
    .NUM_TILES (NUM_TILES)
  ) u_broadcast (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stream_gram       (stream_gram),
    .stream_store      (stream_store),
    .stream_valid      (stream_valid),
    .stream_k          (stream_k),
    .stream_buf        (stream_buf),
    .stream_shift      (stream_shift),
    .held_source       (held_source),
    .held_group        (held_group),
    .held_buf          (held_buf),
    .held_store        (held_store),
    .held_row          (held_row),
    .store_write       (store_write),
    .store_write_row   (store_write_row),
    .gram_rdata        (gram_rdata),
    .iter_rdata        (iter_rdata),
    .prod_rdata        (prod_rdata),
    .mf_rdata          (mf_rdata),
    .result_row        (result_row),
    .tile_stream       (tile_stream),
    .tile_stream_valid (tile_stream_valid),
    .tile_stream_k     (tile_stream_k),
    .tile_stream_buf   (tile_stream_buf),
    .tile_shift        (tile_shift),
    .tile_held         (tile_held),
    .tile_held_load    (tile_held_load),
    .tile_held_buf     (tile_held_buf),
    .tile_rst_n        (tile_rst_n)
  );

  // COLLECTOR
  logic [NUM_TILES-1:0][63:0] res_data;
  logic [NUM_TILES-1:0][3:0]  res_sat;

  det_collector #(
    .NUM_TILES (NUM_TILES)
  ) u_collector (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .window_beat (window_beat),
    .res_data    (res_data),
    .res_sat     (res_sat),
    .twos        (col_twos),
    .diag        (col_diag),
    .count       (col_count),
    .row         (result_row),
    .sat_inc     (sat_inc)
  );

  // TILES
  // Tile scan chains are stitched in layout, so scan_out stays open here.
  /* verilator lint_off PINCONNECTEMPTY */
  det_tile u_tile_00 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[0]),
    .bc_stream       (tile_stream[0]),
    .bc_stream_valid (tile_stream_valid[0]),
    .bc_stream_k     (tile_stream_k[0]),
    .bc_stream_buf   (tile_stream_buf[0]),
    .bc_shift        (tile_shift[0]),
    .bc_held         (tile_held[0]),
    .bc_held_load    (tile_held_load[0]),
    .bc_held_buf     (tile_held_buf[0]),
    .res_data        (res_data[0]),
    .res_sat         (res_sat[0]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_01 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[1]),
    .bc_stream       (tile_stream[1]),
    .bc_stream_valid (tile_stream_valid[1]),
    .bc_stream_k     (tile_stream_k[1]),
    .bc_stream_buf   (tile_stream_buf[1]),
    .bc_shift        (tile_shift[1]),
    .bc_held         (tile_held[1]),
    .bc_held_load    (tile_held_load[1]),
    .bc_held_buf     (tile_held_buf[1]),
    .res_data        (res_data[1]),
    .res_sat         (res_sat[1]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_02 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[2]),
    .bc_stream       (tile_stream[2]),
    .bc_stream_valid (tile_stream_valid[2]),
    .bc_stream_k     (tile_stream_k[2]),
    .bc_stream_buf   (tile_stream_buf[2]),
    .bc_shift        (tile_shift[2]),
    .bc_held         (tile_held[2]),
    .bc_held_load    (tile_held_load[2]),
    .bc_held_buf     (tile_held_buf[2]),
    .res_data        (res_data[2]),
    .res_sat         (res_sat[2]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_03 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[3]),
    .bc_stream       (tile_stream[3]),
    .bc_stream_valid (tile_stream_valid[3]),
    .bc_stream_k     (tile_stream_k[3]),
    .bc_stream_buf   (tile_stream_buf[3]),
    .bc_shift        (tile_shift[3]),
    .bc_held         (tile_held[3]),
    .bc_held_load    (tile_held_load[3]),
    .bc_held_buf     (tile_held_buf[3]),
    .res_data        (res_data[3]),
    .res_sat         (res_sat[3]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_04 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[4]),
    .bc_stream       (tile_stream[4]),
    .bc_stream_valid (tile_stream_valid[4]),
    .bc_stream_k     (tile_stream_k[4]),
    .bc_stream_buf   (tile_stream_buf[4]),
    .bc_shift        (tile_shift[4]),
    .bc_held         (tile_held[4]),
    .bc_held_load    (tile_held_load[4]),
    .bc_held_buf     (tile_held_buf[4]),
    .res_data        (res_data[4]),
    .res_sat         (res_sat[4]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_05 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[5]),
    .bc_stream       (tile_stream[5]),
    .bc_stream_valid (tile_stream_valid[5]),
    .bc_stream_k     (tile_stream_k[5]),
    .bc_stream_buf   (tile_stream_buf[5]),
    .bc_shift        (tile_shift[5]),
    .bc_held         (tile_held[5]),
    .bc_held_load    (tile_held_load[5]),
    .bc_held_buf     (tile_held_buf[5]),
    .res_data        (res_data[5]),
    .res_sat         (res_sat[5]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_06 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[6]),
    .bc_stream       (tile_stream[6]),
    .bc_stream_valid (tile_stream_valid[6]),
    .bc_stream_k     (tile_stream_k[6]),
    .bc_stream_buf   (tile_stream_buf[6]),
    .bc_shift        (tile_shift[6]),
    .bc_held         (tile_held[6]),
    .bc_held_load    (tile_held_load[6]),
    .bc_held_buf     (tile_held_buf[6]),
    .res_data        (res_data[6]),
    .res_sat         (res_sat[6]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_07 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[7]),
    .bc_stream       (tile_stream[7]),
    .bc_stream_valid (tile_stream_valid[7]),
    .bc_stream_k     (tile_stream_k[7]),
    .bc_stream_buf   (tile_stream_buf[7]),
    .bc_shift        (tile_shift[7]),
    .bc_held         (tile_held[7]),
    .bc_held_load    (tile_held_load[7]),
    .bc_held_buf     (tile_held_buf[7]),
    .res_data        (res_data[7]),
    .res_sat         (res_sat[7]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_08 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[8]),
    .bc_stream       (tile_stream[8]),
    .bc_stream_valid (tile_stream_valid[8]),
    .bc_stream_k     (tile_stream_k[8]),
    .bc_stream_buf   (tile_stream_buf[8]),
    .bc_shift        (tile_shift[8]),
    .bc_held         (tile_held[8]),
    .bc_held_load    (tile_held_load[8]),
    .bc_held_buf     (tile_held_buf[8]),
    .res_data        (res_data[8]),
    .res_sat         (res_sat[8]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_09 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[9]),
    .bc_stream       (tile_stream[9]),
    .bc_stream_valid (tile_stream_valid[9]),
    .bc_stream_k     (tile_stream_k[9]),
    .bc_stream_buf   (tile_stream_buf[9]),
    .bc_shift        (tile_shift[9]),
    .bc_held         (tile_held[9]),
    .bc_held_load    (tile_held_load[9]),
    .bc_held_buf     (tile_held_buf[9]),
    .res_data        (res_data[9]),
    .res_sat         (res_sat[9]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_10 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[10]),
    .bc_stream       (tile_stream[10]),
    .bc_stream_valid (tile_stream_valid[10]),
    .bc_stream_k     (tile_stream_k[10]),
    .bc_stream_buf   (tile_stream_buf[10]),
    .bc_shift        (tile_shift[10]),
    .bc_held         (tile_held[10]),
    .bc_held_load    (tile_held_load[10]),
    .bc_held_buf     (tile_held_buf[10]),
    .res_data        (res_data[10]),
    .res_sat         (res_sat[10]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  det_tile u_tile_11 (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n[11]),
    .bc_stream       (tile_stream[11]),
    .bc_stream_valid (tile_stream_valid[11]),
    .bc_stream_k     (tile_stream_k[11]),
    .bc_stream_buf   (tile_stream_buf[11]),
    .bc_shift        (tile_shift[11]),
    .bc_held         (tile_held[11]),
    .bc_held_load    (tile_held_load[11]),
    .bc_held_buf     (tile_held_buf[11]),
    .res_data        (res_data[11]),
    .res_sat         (res_sat[11]),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        ()
  );

  // Tiles 12 to 15 exist only in the 16-tile build.
  if (NUM_TILES == 16) begin : g_tiles_16
    det_tile u_tile_12 (
      .core_clk        (core_clk),
      .core_rst_n      (tile_rst_n[12]),
      .bc_stream       (tile_stream[12]),
      .bc_stream_valid (tile_stream_valid[12]),
      .bc_stream_k     (tile_stream_k[12]),
      .bc_stream_buf   (tile_stream_buf[12]),
      .bc_shift        (tile_shift[12]),
      .bc_held         (tile_held[12]),
      .bc_held_load    (tile_held_load[12]),
      .bc_held_buf     (tile_held_buf[12]),
      .res_data        (res_data[12]),
      .res_sat         (res_sat[12]),
      .scan_en         (scan_en),
      .scan_in         (4'd0),
      .scan_out        ()
    );

    det_tile u_tile_13 (
      .core_clk        (core_clk),
      .core_rst_n      (tile_rst_n[13]),
      .bc_stream       (tile_stream[13]),
      .bc_stream_valid (tile_stream_valid[13]),
      .bc_stream_k     (tile_stream_k[13]),
      .bc_stream_buf   (tile_stream_buf[13]),
      .bc_shift        (tile_shift[13]),
      .bc_held         (tile_held[13]),
      .bc_held_load    (tile_held_load[13]),
      .bc_held_buf     (tile_held_buf[13]),
      .res_data        (res_data[13]),
      .res_sat         (res_sat[13]),
      .scan_en         (scan_en),
      .scan_in         (4'd0),
      .scan_out        ()
    );

    det_tile u_tile_14 (
      .core_clk        (core_clk),
      .core_rst_n      (tile_rst_n[14]),
      .bc_stream       (tile_stream[14]),
      .bc_stream_valid (tile_stream_valid[14]),
      .bc_stream_k     (tile_stream_k[14]),
      .bc_stream_buf   (tile_stream_buf[14]),
      .bc_shift        (tile_shift[14]),
      .bc_held         (tile_held[14]),
      .bc_held_load    (tile_held_load[14]),
      .bc_held_buf     (tile_held_buf[14]),
      .res_data        (res_data[14]),
      .res_sat         (res_sat[14]),
      .scan_en         (scan_en),
      .scan_in         (4'd0),
      .scan_out        ()
    );

    det_tile u_tile_15 (
      .core_clk        (core_clk),
      .core_rst_n      (tile_rst_n[15]),
      .bc_stream       (tile_stream[15]),
      .bc_stream_valid (tile_stream_valid[15]),
      .bc_stream_k     (tile_stream_k[15]),
      .bc_stream_buf   (tile_stream_buf[15]),
      .bc_shift        (tile_shift[15]),
      .bc_held         (tile_held[15]),
      .bc_held_load    (tile_held_load[15]),
      .bc_held_buf     (tile_held_buf[15]),
      .res_data        (res_data[15]),
      .res_sat         (res_sat[15]),
      .scan_en         (scan_en),
      .scan_in         (4'd0),
      .scan_out        ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
