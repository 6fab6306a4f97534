module bridge_handshake #(
  parameter int CLOCKS = 0,             // 0 free clocks, 1 core_clk at ten times cfg_clk
  parameter int CHECK = 0,              // 0 handshake, 1 answer, 2 crossing, 3 access time, 4 covers
  parameter int NORMAL = 4,             // access time after a completed access, in cfg_clk edges
  parameter int LONG = 8                // access time behind a lowered request's crossing
) (
  input  logic        step_clk,         // solver step
  input  logic        cfg_clk_free,
  input  logic        core_clk_free,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        req_next,
  input  logic        write_next,
  input  logic [3:0]  addr_next,
  input  logic [31:0] wdata_next,
  input  logic [31:0] read_value,
  input  logic [3:0]  release_late,     // a reset synchronizer misses the release at its next edge
  input  logic [3:0]  release_keep
);

  localparam logic [1:0] RAISED = 2'd0;
  localparam logic [1:0] LAUNCHED = 2'd1;
  localparam logic [1:0] PERFORMED = 2'd2;

  logic cfg_clk;
  logic core_clk;
  logic core_phase;                     // free at the start
  logic [4:0] cfg_phase;                // free at the start
  logic started;

  logic link_n;
  logic [3:0] pin;                      // core, cfg, link core, link cfg synchronizer inputs
  logic [3:0] pin_past;
  logic [3:0] sync_clk_rise;
  logic [3:0] late;
  logic [3:0] late_past;
  logic [3:0] sync_in;
  logic rst_n;
  logic cfg_sync_rst_n;
  logic core_link_rst_n;
  logic cfg_link_rst_n;

  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        acc_valid;
  logic        acc_write;
  logic [3:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  logic        cfg_clk_past;
  logic        core_clk_past;
  logic        cfg_rise;
  logic        core_rise;
  logic        core_rst_past;
  logic        cfg_rst_past;
  logic        reg_req_past;
  logic        reg_ack_past;
  logic [31:0] reg_rdata_past;
  logic        acc_valid_past;
  logic        acc_write_past;
  logic [3:0]  acc_addr_past;
  logic [31:0] acc_wdata_past;
  logic        rst_n_past;
  logic        cross_request_past;
  logic        cross_ack_past;
  logic        request_seen_past;
  logic        held_write_past;
  logic [3:0]  held_addr_past;
  logic [31:0] held_wdata_past;

  logic [4:0] core_low_core;            // edges of each clock while a reset input is low
  logic [2:0] core_low_cfg;
  logic [2:0] cfg_low_cfg;
  logic [2:0] cfg_low_core;

  logic        raise;
  logic        launch;
  logic        performed;
  logic [1:0]  answer;
  logic [1:0]  per_launch;
  logic        done_write;
  logic [3:0]  done_addr;
  logic [31:0] done_wdata;
  logic [31:0] done_rdata;
  logic        ack_rise;
  logic        ack_fall;

  logic [2:0] usable;
  logic [3:0] wait_edges;               // from the fourth edge after a release
  logic [3:0] wait_all;                 // from the release
  logic       got_ack;
  logic       withdrawn;                // a request fell without reg_ack, no access acknowledged since
  logic       clean;                    // the current request was raised with no withdrawn crossing
  logic       acked_before_reset;
  logic       repeat_acked;

  // CLOCKS
  always_ff @(posedge step_clk) begin
    core_phase <= !core_phase;
    cfg_phase <= cfg_phase == 5'd19 ? 5'd0 : cfg_phase + 5'd1;
  end

  generate
    if (CLOCKS == 1) begin : g_ratio
      assign core_clk = core_phase;
      assign cfg_clk = cfg_phase >= 5'd10;
      always @* assume (cfg_phase < 5'd20);
    end else begin : g_free
      assign core_clk = core_clk_free;
      assign cfg_clk = cfg_clk_free;
    end
  endgenerate

  assign cfg_rise = cfg_clk && !cfg_clk_past;
  assign core_rise = core_clk && !core_clk_past;

  // RESETS
  // Both inputs start low and each pulse spans the minimum lengths of the
  // interface specification. The cfg_rst_n pulse must also span 3 core_clk
  // edges, which any ratio with the faster core_clk gives.
  always @* if (!started) assume (!core_rst_n && !cfg_rst_n);
  always @* if (started && core_rst_n && !core_rst_past) assume (core_low_core + 5'(core_rise) >= 5'd16);
  always @* if (started && core_rst_n && !core_rst_past) assume (core_low_cfg + 3'(cfg_rise) >= 3'd3);
  always @* if (started && cfg_rst_n && !cfg_rst_past) assume (cfg_low_cfg + 3'(cfg_rise) >= 3'd4);
  always @* if (started && cfg_rst_n && !cfg_rst_past) assume (cfg_low_core + 3'(core_rise) >= 3'd3);

  always_ff @(posedge step_clk) begin
    if (core_rst_n) begin
      core_low_core <= 5'd0;
      core_low_cfg <= 3'd0;
    end else begin
      if (core_rise && !core_rst_past && core_low_core != 5'd16) core_low_core <= core_low_core + 5'd1;
      if (cfg_rise && !core_rst_past && core_low_cfg != 3'd4) core_low_cfg <= core_low_cfg + 3'd1;
    end
    if (cfg_rst_n) begin
      cfg_low_cfg <= 3'd0;
      cfg_low_core <= 3'd0;
    end else begin
      if (cfg_rise && !cfg_rst_past && cfg_low_cfg != 3'd4) cfg_low_cfg <= cfg_low_cfg + 3'd1;
      if (core_rise && !cfg_rst_past && cfg_low_core != 3'd4) cfg_low_core <= cfg_low_core + 3'd1;
    end
  end

  // A synchronizer that goes metastable at the release sees it one edge
  // later than the others. The input is held low from the rise until at
  // most the next edge of its clock.
  assign link_n = core_rst_n & cfg_rst_n;
  assign pin = {link_n, link_n, cfg_rst_n, core_rst_n};
  assign sync_clk_rise = {cfg_rise, core_rise, cfg_rise, core_rise};

  for (genvar i = 0; i < 4; i++) begin : g_release
    assign late[i] = pin[i] && (pin_past[i] ? late_past[i] && release_keep[i] : release_late[i]) && !sync_clk_rise[i];
  end

  assign sync_in = pin & ~late;

  det_reset_sync u_reset_core (
    .clk (core_clk), .rst_in_n (sync_in[0]), .test_mode (1'b0), .rst_out_n (rst_n)
  );

  det_reset_sync u_reset_cfg (
    .clk (cfg_clk), .rst_in_n (sync_in[1]), .test_mode (1'b0), .rst_out_n (cfg_sync_rst_n)
  );

  det_reset_sync u_reset_link_core (
    .clk (core_clk), .rst_in_n (sync_in[2]), .test_mode (1'b0), .rst_out_n (core_link_rst_n)
  );

  det_reset_sync u_reset_link_cfg (
    .clk (cfg_clk), .rst_in_n (sync_in[3]), .test_mode (1'b0), .rst_out_n (cfg_link_rst_n)
  );

  // BRIDGE
  det_reg_bridge u_bridge (
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_sync_rst_n), .cfg_link_rst_n (cfg_link_rst_n),
    .core_clk (core_clk), .core_link_rst_n (core_link_rst_n), .port_rst_n (link_n), .test_mode (1'b0),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata), .reg_ack (reg_ack),
    .acc_valid (acc_valid), .acc_write (acc_write), .acc_addr (acc_addr), .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  always @* if (u_bridge.u_request_sync.late) assume (u_bridge.cross_request != cross_request_past);
  always @* if (u_bridge.u_ack_sync.late) assume (u_bridge.cross_ack != cross_ack_past);

  // MASTER
  // The master may lower reg_req at any edge, with or without reg_ack, and
  // raises it only after it has seen reg_ack low.
  always_ff @(posedge cfg_clk) begin
    reg_req <= req_next;
    if (req_next && !reg_req) begin
      reg_write <= write_next;
      reg_addr <= addr_next;
      reg_wdata <= wdata_next;
    end
  end

  always @* if (!reg_req && reg_ack) assume (!req_next);

  // CORE REGISTERS
  // Any read data, registered at the access and cleared by the core reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc_rdata <= 32'h0000_0000;
    end else if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

  // STEP HISTORY
  always_ff @(posedge step_clk) begin
    started <= 1'b1;
    cfg_clk_past <= cfg_clk;
    core_clk_past <= core_clk;
    core_rst_past <= core_rst_n;
    cfg_rst_past <= cfg_rst_n;
    pin_past <= pin;
    late_past <= late;
    reg_req_past <= reg_req;
    reg_ack_past <= reg_ack;
    reg_rdata_past <= reg_rdata;
    acc_valid_past <= acc_valid;
    acc_write_past <= acc_write;
    acc_addr_past <= acc_addr;
    acc_wdata_past <= acc_wdata;
    rst_n_past <= rst_n;
    cross_request_past <= u_bridge.cross_request;
    cross_ack_past <= u_bridge.cross_ack;
    request_seen_past <= u_bridge.cross_request_seen;
    held_write_past <= u_bridge.held_write;
    held_addr_past <= u_bridge.held_addr;
    held_wdata_past <= u_bridge.held_wdata;
  end

  // ANSWERED ACCESS
  // A raise comes after the edge that performs an access or launches a
  // crossing in the same step, so it wins over both.
  assign raise = reg_req && !reg_req_past;
  assign launch = u_bridge.cross_request && !cross_request_past;
  assign performed = core_rise && acc_valid_past && rst_n_past;
  assign ack_rise = reg_ack && !reg_ack_past;
  assign ack_fall = !reg_ack && reg_ack_past;

  always_ff @(posedge step_clk) begin
    if (!link_n || raise) begin
      answer <= RAISED;
    end else if (launch) begin
      answer <= LAUNCHED;
    end else if (performed && answer == LAUNCHED) begin
      answer <= PERFORMED;
    end

    if (!link_n || launch) begin
      per_launch <= 2'd0;
    end else if (performed && per_launch != 2'd2) begin
      per_launch <= per_launch + 2'd1;
    end

    if (performed) begin
      done_write <= acc_write_past;
      done_addr <= acc_addr_past;
      done_wdata <= acc_wdata_past;
      done_rdata <= acc_rdata;
    end
  end

  // MASTER VIEW
  // Counted at cfg_clk edges from the values that the edge samples, so an
  // edge in the step of the release still counts as one in reset. An
  // acknowledge seen before a reset does not count for the request after it.
  always_ff @(posedge step_clk) begin
    if (!link_n || !pin_past[3]) begin
      usable <= 3'd0;
      wait_edges <= 4'd0;
      wait_all <= 4'd0;
      got_ack <= 1'b0;
      withdrawn <= 1'b0;
      clean <= 1'b1;
      acked_before_reset <= acked_before_reset || (got_ack && reg_req);
    end else if (cfg_rise) begin
      if (usable != 3'd4) usable <= usable + 3'd1;
      if (reg_req_past && !reg_ack_past) begin
        if (usable >= 3'd3 && wait_edges != 4'd15) wait_edges <= wait_edges + 4'd1;
        if (wait_all != 4'd15) wait_all <= wait_all + 4'd1;
      end else begin
        wait_edges <= 4'd0;
        wait_all <= 4'd0;
      end
      if (raise) begin
        got_ack <= 1'b0;
      end else if (reg_ack_past) begin
        got_ack <= 1'b1;
      end
      if (reg_ack_past) begin
        withdrawn <= 1'b0;
      end else if (reg_req_past && !reg_req && !got_ack) begin
        withdrawn <= 1'b1;
      end
      if (raise) begin
        clean <= !withdrawn;
      end
      if (raise || !reg_req) begin
        acked_before_reset <= 1'b0;
      end
    end
  end

  assign repeat_acked = acked_before_reset && ack_rise;

  // CHECKS
  generate
    if (CHECK == 0) begin : g_handshake
      always @* if (started && ack_rise) assert (cfg_rise && reg_req_past);
      always @* if (started && ack_fall) assert (!link_n || (cfg_rise && !reg_req_past));
      always @* if (started && reg_ack && reg_ack_past) assert (reg_rdata == reg_rdata_past);
    end else if (CHECK == 1) begin : g_answer
      always @* if (started && ack_rise) assert (answer == PERFORMED);
      always @* if (started && ack_rise) assert (done_write == reg_write && done_addr == reg_addr);
      always @* if (started && ack_rise) assert (done_wdata == reg_wdata);
      always @* if (started && ack_rise) assert (reg_rdata == done_rdata);
    end else if (CHECK == 2) begin : g_crossing
      always @* if (started && (u_bridge.cross_request_seen || request_seen_past)) assert (u_bridge.held_write == held_write_past);
      always @* if (started && (u_bridge.cross_request_seen || request_seen_past)) assert (u_bridge.held_addr == held_addr_past);
      always @* if (started && (u_bridge.cross_request_seen || request_seen_past)) assert (u_bridge.held_wdata == held_wdata_past);
      always @* if (started) assert (per_launch <= 2'd1);
    end else if (CHECK == 3) begin : g_access_time
      // The bound counts the release edges as the interface specification
      // gives them, so no reset synchronizer misses its release here.
      always @* assume (release_late == 4'b0000);
      always @* if (started && clean) assert (wait_edges <= 4'(NORMAL));
      always @* if (started && clean) assert (wait_all <= 4'(NORMAL + 3));
      always @* if (started) assert (wait_edges <= 4'(LONG));
    end else begin : g_cover
      always @* if (started) cover (ack_rise && !clean);
      always @* if (started) cover (repeat_acked);
      always @* if (started) cover (u_bridge.cross_request && u_bridge.cross_ack_seen && u_bridge.dropped && reg_req);
    end
  endgenerate

endmodule
