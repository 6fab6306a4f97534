// Counts the cycles in which each clock-gated register group of the top must load.
`timescale 1ns/1ps
module det_load_duty;

  det_node_tb bench ();

  localparam int CONDITIONS = 13;

  logic                  clk;
  logic                  rst_n;
  logic [CONDITIONS-1:0] condition;
  longint                cycles;
  longint                high [CONDITIONS];

  assign clk = bench.dut.core_clk;
  assign rst_n = bench.dut.rst_n;

  // LOAD CONDITIONS
  // The enables of the groups' clock gates, each with the core reset, and
  // then the reference figures. The store read selects stay ungated, so
  // their condition is built here as a gate would have it.
  always_comb begin
    condition[0] = bench.dut.u_broadcast.g_station[0].u_station.held_enable;
    condition[1] = bench.dut.u_broadcast.held_enable;
    condition[2] = |bench.dut.u_broadcast.stream_store[0] || |bench.dut.u_broadcast.g_store[0].u_store.read_select[0] || !rst_n;
    condition[3] = |bench.dut.u_broadcast.stream_store[1] || |bench.dut.u_broadcast.g_store[1].u_store.read_select[0] || !rst_n;
    condition[4] = bench.dut.u_broadcast.stream_enable;
    condition[5] = bench.dut.u_broadcast.g_station[0].u_station.stream_enable;
    condition[6] = bench.dut.u_collector.g_station[0].u_station.data_enable;
    condition[7] = bench.dut.u_collector.row_enable;
    condition[8] = bench.dut.u_broadcast.root_held_valid[0] && bench.dut.u_broadcast.root_held_group == 2'd0;
    condition[9] = bench.dut.u_broadcast.stream_valid;
    condition[10] = |bench.dut.u_broadcast.stream_store[0];
    condition[11] = |bench.dut.u_broadcast.stream_store[1];
    condition[12] = !rst_n;
  end

  initial begin
    cycles = 0;
    for (int index = 0; index < CONDITIONS; index++)
      high[index] = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int index = 0; index < CONDITIONS; index++)
      if (condition[index])
        high[index] <= high[index] + 1;
  end

  final begin
    $display("DUTY cycles %0d", cycles);
    for (int index = 0; index < CONDITIONS; index++)
      $display("DUTY %0d %0d", index, high[index]);
  end

endmodule
