// Duty of the load conditions of the top's holding registers on a bench run.
module det_hold_duty;

  det_node_tb tb ();

  localparam int INSIDE = 1;              // det_ingress state code

  // LOAD CONDITIONS
  // Each entry is the condition under which its group takes a new value,
  // as the RTL of the release 3.0 run writes it, over the bench's core_clk.
  localparam int GROUPS = 35;

  logic [GROUPS-1:0] load;
  string             name [GROUPS];
  int                flops [GROUPS];
  longint            loads [GROUPS];
  longint            cycles;
  longint            reset_cycles;

  initial begin
    for (int s = 0; s < 4; s++) begin
      name[s] = $sformatf("ingress assembly slot %0d", s);
      flops[s] = 64;
    end
    for (int i = 0; i < 8; i++) begin
      name[4 + i] = $sformatf("ingress diag %0d", i);
      flops[4 + i] = 16;
    end
    name[12] = "ingress wr_data (move_word)";                 flops[12] = 256;
    name[13] = "ingress frame_exp, frame_tag (start_frame)";  flops[13] = 16;
    name[14] = "ingress header beat taken";                   flops[14] = 16;
    name[15] = "ingress assembly_addr, _mf, _last";           flops[15] = 8;
    name[16] = "egress word (reading)";                       flops[16] = 256;
    name[17] = "egress out_data (drain_take, load_beat)";     flops[17] = 66;
    name[18] = "egress drain_take or word_valid";             flops[18] = 66;
    name[19] = "seed waiting_diag (diag_take, prepare)";      flops[19] = 128;
    name[20] = "seed prepared_* (prepare)";                   flops[20] = 36;
    name[21] = "seed divisor, triple, ... (start_divide)";    flops[21] = 36;
    for (int b = 0; b < 4; b++) begin
      name[22 + b] = $sformatf("buffers exponent, tag [%0d]", b);
      flops[22 + b] = 16;
    end
    for (int p = 0; p < 2; p++) begin
      name[26 + p] = $sformatf("buffers out_exponent, out_tag, parity %0d", p);
      flops[26 + p] = 32;
    end
    name[28] = "regs rb_count (write)";                       flops[28] = 16;
    name[29] = "regs run_count (launch)";                     flops[29] = 16;
    name[30] = "regs frames_to_accept, frames_sent";          flops[30] = 32;
    name[31] = "regs sat_count, err_count";                   flops[31] = 48;
    name[32] = "regs acc_rdata (acc_valid)";                  flops[32] = 32;
    name[33] = "seed remainder (start_divide, dividing)";     flops[33] = 15;
    name[34] = "seed quotient (dividing)";                    flops[34] = 16;
    for (int g = 0; g < GROUPS; g++) begin
      loads[g] = 0;
    end
    cycles = 0;
    reset_cycles = 0;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      load[s] = tb.dut.u_ingress.transfer && int'(tb.dut.u_ingress.state) == INSIDE &&
                tb.dut.u_ingress.beat_index == 2'(s);
    end
    for (int i = 0; i < 8; i++) begin
      load[4 + i] = tb.dut.u_ingress.transfer && int'(tb.dut.u_ingress.state) == INSIDE &&
                    tb.dut.u_ingress.word_index == 5'(i) && tb.dut.u_ingress.beat_index == 2'(i / 2);
    end
    load[12] = tb.dut.u_ingress.move_word;
    load[13] = tb.dut.u_ingress.start_frame;
    load[14] = tb.dut.u_ingress.transfer && tb.dut.u_ingress.in_first;
    load[15] = tb.dut.u_ingress.word_complete;
    load[16] = tb.dut.u_egress.reading;
    load[17] = tb.dut.u_egress.drain_take || tb.dut.u_egress.load_beat;
    load[18] = tb.dut.u_egress.drain_take || tb.dut.u_egress.word_valid;
    load[19] = tb.dut.u_seed.diag_take || tb.dut.u_seed.prepare;
    load[20] = tb.dut.u_seed.prepare;
    load[21] = tb.dut.u_seed.start_divide;
    for (int b = 0; b < 4; b++) begin
      load[22 + b] = tb.dut.u_sequencer.u_buffers.frame_done && tb.dut.u_sequencer.u_buffers.fill_buf == 2'(b);
    end
    for (int p = 0; p < 2; p++) begin
      load[26 + p] = tb.dut.u_sequencer.u_buffers.pair_start &&
                     tb.dut.u_sequencer.u_buffers.start_parity == 1'(p);
    end
    load[28] = tb.dut.u_regs.write_access && tb.dut.u_regs.acc_addr == det_pkg::REG_RB_COUNT;
    load[29] = tb.dut.u_regs.launch;
    load[30] = tb.dut.u_regs.launch || tb.dut.u_regs.frame_done || tb.dut.u_regs.frame_sent;
    load[31] = tb.dut.u_regs.launch || tb.dut.u_regs.sat_pending != 5'd0 || tb.dut.u_regs.frame_error;
    load[32] = tb.dut.u_regs.acc_valid;
    load[33] = tb.dut.u_seed.start_divide || tb.dut.u_seed.dividing;
    load[34] = tb.dut.u_seed.dividing;
  end

  // GATE ENABLES
  // With GATED_UNITS defined, the enable pin of each clock gate of the
  // ingress, egress and seed is counted as well, for the RTL that has them.
`ifdef GATED_UNITS
  localparam int GATES = 20;
  logic [GATES-1:0] gate_enable;
  string            gate_name [GATES];
  longint           gate_loads [GATES];

  initial begin
    for (int s = 0; s < 4; s++) begin
      gate_name[s] = $sformatf("u_ingress.g_slot[%0d].u_cg", s);
    end
    for (int i = 0; i < 8; i++) begin
      gate_name[4 + i] = $sformatf("u_ingress.g_diag[%0d].u_cg", i);
    end
    gate_name[12] = "u_ingress.u_cg_write";
    gate_name[13] = "u_egress.u_cg_word";
    gate_name[14] = "u_egress.u_cg_beat";
    gate_name[15] = "u_seed.u_cg_waiting";
    gate_name[16] = "u_seed.u_cg_prepare";
    gate_name[17] = "u_seed.u_cg_divide";
    gate_name[18] = "u_seed.u_cg_remainder";
    gate_name[19] = "u_seed.u_cg_quotient";
    for (int g = 0; g < GATES; g++) begin
      gate_loads[g] = 0;
    end
  end

  assign gate_enable[0] = tb.dut.u_ingress.g_slot[0].u_cg.enable;
  assign gate_enable[1] = tb.dut.u_ingress.g_slot[1].u_cg.enable;
  assign gate_enable[2] = tb.dut.u_ingress.g_slot[2].u_cg.enable;
  assign gate_enable[3] = tb.dut.u_ingress.g_slot[3].u_cg.enable;
  assign gate_enable[4] = tb.dut.u_ingress.g_diag[0].u_cg.enable;
  assign gate_enable[5] = tb.dut.u_ingress.g_diag[1].u_cg.enable;
  assign gate_enable[6] = tb.dut.u_ingress.g_diag[2].u_cg.enable;
  assign gate_enable[7] = tb.dut.u_ingress.g_diag[3].u_cg.enable;
  assign gate_enable[8] = tb.dut.u_ingress.g_diag[4].u_cg.enable;
  assign gate_enable[9] = tb.dut.u_ingress.g_diag[5].u_cg.enable;
  assign gate_enable[10] = tb.dut.u_ingress.g_diag[6].u_cg.enable;
  assign gate_enable[11] = tb.dut.u_ingress.g_diag[7].u_cg.enable;
  assign gate_enable[12] = tb.dut.u_ingress.u_cg_write.enable;
  assign gate_enable[13] = tb.dut.u_egress.u_cg_word.enable;
  assign gate_enable[14] = tb.dut.u_egress.u_cg_beat.enable;
  assign gate_enable[15] = tb.dut.u_seed.u_cg_waiting.enable;
  assign gate_enable[16] = tb.dut.u_seed.u_cg_prepare.enable;
  assign gate_enable[17] = tb.dut.u_seed.u_cg_divide.enable;
  assign gate_enable[18] = tb.dut.u_seed.u_cg_remainder.enable;
  assign gate_enable[19] = tb.dut.u_seed.u_cg_quotient.enable;

  always @(posedge tb.core_clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (gate_enable[g]) begin
        gate_loads[g] <= gate_loads[g] + 1;
      end
    end
  end
`endif

  // COUNTS
  always @(posedge tb.core_clk) begin
    cycles <= cycles + 1;
    if (!tb.dut.rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (load[g]) begin
        loads[g] <= loads[g] + 1;
      end
    end
  end

  final begin
    $display("hold_duty: %0d core_clk cycles, %0d of them in the core reset", cycles, reset_cycles);
    for (int g = 0; g < GROUPS; g++) begin
      $display("hold_duty: %s, %0d flops, %0d loads, duty %.4f", name[g], flops[g], loads[g],
               real'(loads[g]) / real'(cycles));
    end
`ifdef GATED_UNITS
    for (int g = 0; g < GATES; g++) begin
      $display("hold_duty: gate %s, %0d edges enabled, duty %.4f", gate_name[g], gate_loads[g],
               real'(gate_loads[g]) / real'(cycles));
    end
`endif
  end

endmodule
