// Register port handshake on cfg_clk and its crossing to core_clk.
module det_reg_bridge (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,       // cfg reset synchronizer output
  input  logic         cfg_link_rst_n,  // crossing reset, cfg side (either reset)
  input  logic         core_clk,
  input  logic         core_link_rst_n, // crossing reset, core side (either reset)
  input  logic         port_rst_n,      // both reset pins, drop reg_ack at once
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  output logic         acc_valid,       // core_clk pulse to det_regs
  output logic         acc_write,
  output logic [3:0]   acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic [31:0]  acc_rdata
);

  // CFG HALF
  logic cfg_half_rst_n;
  logic cross_request;                  // level to core_clk, payload held while it is 1
  logic cross_ack_seen;
  logic ack_q;
  logic request_start;
  logic dropped;                        // reg_req fell while its access was crossing
  logic [31:0] rdata_q;
  logic held_write;
  logic [3:0] held_addr;
  logic [31:0] held_wdata;

  // CORE HALF
  logic cross_request_seen;
  logic cross_ack;                      // level to cfg_clk, acc_rdata held while it is 1
  logic access;

  // The synchronizers need no test bypass, so test_mode is left unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_test_mode;
  assign unused_test_mode = test_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  // CFG HALF
  // Either reset clears this half, so a request that is still up after the
  // core has left reset is raised again and performed once more.
  assign cfg_half_rst_n = cfg_rst_n & cfg_link_rst_n;

  det_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_link_rst_n),
    .d     (cross_ack),
    .q     (cross_ack_seen)
  );

  assign request_start = cfg_half_rst_n && !cross_request && !ack_q && reg_req && !cross_ack_seen;

  // A request that falls while its access is crossing gets no reg_ack, even
  // if reg_req rises again before the crossing returns, because the access
  // performed is the old one. The new request waits for its own crossing.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_half_rst_n) begin
      cross_request <= 1'b0;
      ack_q <= 1'b0;
      dropped <= 1'b0;
    end else if (!cross_request && !ack_q) begin
      dropped <= 1'b0;
      if (request_start) begin
        cross_request <= 1'b1;
      end
    end else if (cross_request) begin
      if (!reg_req) begin
        dropped <= 1'b1;
      end
      if (cross_ack_seen) begin
        cross_request <= 1'b0;
        ack_q <= reg_req && !dropped;
      end
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // The payload loads only as the request rises, and not in reset, so that
  // it holds while the core half may still see the previous request.
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_half_rst_n) begin
      rdata_q <= 32'h0000_0000;
    end else if (cross_request && cross_ack_seen && reg_req && !dropped) begin
      rdata_q <= acc_rdata;
    end
  end

  assign reg_rdata = rdata_q;
  assign reg_ack = ack_q & port_rst_n;

  // CORE HALF
  det_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (cross_request),
    .q     (cross_request_seen)
  );

  assign access = cross_request_seen & !cross_ack & !acc_valid;

  // The crossing reset also clears the synchronizers asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      acc_valid <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      acc_valid <= access;
      if (acc_valid) begin
        cross_ack <= 1'b1;
      end else if (!cross_request_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge core_clk) begin
    if (access) begin
      acc_write <= held_write;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

endmodule
