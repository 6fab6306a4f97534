// Core-side registers and run control.
module det_regs #(
  parameter int NUM_TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         acc_valid,       // pulse: perform one access
  input  logic         acc_write,
  input  logic [3:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,       // registered at the access, held until the next
  output logic         run_accept,      // run active and frames still to accept
  input  logic         frame_done,      // pulse: a good frame accepted
  input  logic         frame_sent,      // pulse: an egress frame sent
  input  logic [4:0]   sat_inc,         // saturated parts in this cycle's result row
  input  logic         frame_error,
  input  logic         beat_drop,
  input  logic         seed_sat
);

  logic [7:0] revision;

  det_revision #(
    .VALUE (det_pkg::ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  logic write_access;
  logic start;
  logic clear;
  logic launch;
  logic clear_frame_error;
  logic clear_beat_drop;
  logic clear_start_ignored;
  logic clear_seed_sat;
  logic clear_err_lost;

  logic [15:0] rb_count;
  logic [15:0] run_count;               // RB_COUNT latched by START
  logic [15:0] frames_to_accept;
  logic [15:0] frames_sent;
  logic busy;
  logic done;

  logic [4:0] sat_pending;
  logic [32:0] sat_sum;
  logic [31:0] sat_count;

  logic [15:0] err_count;
  logic err_full;

  logic frame_error_flag;
  logic beat_drop_flag;
  logic start_ignored_flag;
  logic seed_sat_flag;
  logic err_lost_flag;
  logic [31:0] read_value;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_wdata;
  assign unused_wdata = acc_wdata[31:16];
  /* verilator lint_on UNUSEDSIGNAL */

  // ACCESS DECODE
  assign write_access = acc_valid & acc_write;
  assign start = write_access & (acc_addr == det_pkg::REG_CTRL) & acc_wdata[0];
  assign clear = write_access & (acc_addr == det_pkg::REG_CTRL) & acc_wdata[1];
  assign launch = start & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_count <= 16'h0000;
    end else if (write_access && acc_addr == det_pkg::REG_RB_COUNT) begin
      rb_count <= acc_wdata[15:0];
    end
  end

  // RUN CONTROL
  // The end of a run is seen one edge after the last frame_sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= 16'h0000;
      frames_to_accept <= 16'h0000;
      frames_sent <= 16'h0000;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (launch) begin
      run_count <= rb_count;
      frames_to_accept <= rb_count;
      frames_sent <= 16'h0000;
      busy <= rb_count != 16'h0000;
      done <= rb_count == 16'h0000;
    end else begin
      if (frame_done && frames_to_accept != 16'h0000) begin
        frames_to_accept <= frames_to_accept - 16'h0001;
      end
      if (frame_sent) begin
        frames_sent <= frames_sent + 16'h0001;
      end
      if (busy && frames_sent == run_count) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign run_accept = busy & (frames_to_accept != 16'h0000);

  // SATURATION COUNT
  // The increment is registered first, so the 32-bit add starts at a flop.
  assign sat_sum = {1'b0, sat_count} + {28'h000_0000, sat_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_pending <= 5'd0;
      sat_count <= 32'h0000_0000;
    end else begin
      sat_pending <= sat_inc;
      if (launch) begin
        sat_count <= 32'h0000_0000;
      end else if (sat_sum[32]) begin
        sat_count <= 32'hFFFF_FFFF;
      end else begin
        sat_count <= sat_sum[31:0];
      end
    end
  end

  // DISCARDED FRAME COUNT
  // START wins over a discard at the same edge, as it does for SAT_COUNT.
  assign err_full = err_count == 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count <= 16'h0000;
    end else if (launch) begin
      err_count <= 16'h0000;
    end else if (frame_error && !err_full) begin
      err_count <= err_count + 16'h0001;
    end
  end

  // STICKY STATUS
  // A bit that is set at the edge of its clear stays set.
  assign clear_frame_error = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[2]);
  assign clear_beat_drop = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[3]);
  assign clear_start_ignored = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[4]);
  assign clear_seed_sat = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[5]);
  assign clear_err_lost = clear | (write_access & (acc_addr == det_pkg::REG_STATUS) & acc_wdata[6]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_flag <= 1'b0;
      beat_drop_flag <= 1'b0;
      start_ignored_flag <= 1'b0;
      seed_sat_flag <= 1'b0;
      err_lost_flag <= 1'b0;
    end else begin
      frame_error_flag <= (frame_error_flag & !clear_frame_error) | frame_error;
      beat_drop_flag <= (beat_drop_flag & !clear_beat_drop) | beat_drop;
      start_ignored_flag <= (start_ignored_flag & !clear_start_ignored) | (start & busy);
      seed_sat_flag <= (seed_sat_flag & !clear_seed_sat) | seed_sat;
      // A discard event that finds ERR_COUNT at 0xFFFF goes uncounted.
      err_lost_flag <= (err_lost_flag & !clear_err_lost) | (frame_error & err_full);
    end
  end

  // READ DATA
  always_comb begin
    case (acc_addr)
      det_pkg::REG_RB_COUNT:  read_value = {16'h0000, rb_count};
      det_pkg::REG_RB_DONE:   read_value = {16'h0000, frames_sent};
      det_pkg::REG_SAT_COUNT: read_value = sat_count;
      det_pkg::REG_STATUS:    read_value = {25'h000_0000, err_lost_flag, seed_sat_flag, start_ignored_flag, beat_drop_flag, frame_error_flag, done, busy};
      det_pkg::REG_ID:        read_value = {det_pkg::ID_UPPER, revision, 8'(NUM_TILES)};
      det_pkg::REG_ERR_COUNT: read_value = {16'h0000, err_count};
      default:                read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_rdata <= 32'h0000_0000;
    end else if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

endmodule
