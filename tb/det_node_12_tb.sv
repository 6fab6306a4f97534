`timescale 1ns/1ps
module det_node_12_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [63:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        out_valid;
  logic        out_ready;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  det_node #(.NUM_TILES(12)) dut (.*);

  det_tb_env #(.NUM_TILES(12)) env (.*);

endmodule
