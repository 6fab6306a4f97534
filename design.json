{
  "top": "det_node",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_sync.sv",
    "rtl/det_reset_sync.sv",
    "rtl/det_sram.sv",
    "rtl/det_round_sat.sv",
    "rtl/det_held_row.sv",
    "rtl/det_mac_lane.sv",
    "rtl/det_tile.sv",
    "rtl/det_row_store.sv",
    "rtl/det_bc_station.sv",
    "rtl/det_broadcast.sv",
    "rtl/det_col_station.sv",
    "rtl/det_collector.sv",
    "rtl/det_seq_buffers.sv",
    "rtl/det_seq_port.sv",
    "rtl/det_sequencer.sv",
    "rtl/det_ingress.sv",
    "rtl/det_egress.sv",
    "rtl/det_seed.sv",
    "rtl/det_revision.sv",
    "rtl/det_regs.sv",
    "rtl/det_reg_bridge.sv",
    "rtl/det_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "det_node_tb",
    "files": [
      "tb/det_sram_trace_pkg.sv",
      "tb/fakeram7_64x256.sv",
      "tb/det_tb_model_pkg.sv",
      "tb/det_tb_status_pkg.sv",
      "tb/det_tb_sram_check_pkg.sv",
      "tb/det_tb_stimulus_pkg.sv",
      "tb/det_tb_env.sv",
      "tb/det_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1 +sram_undefined=pattern",
      "+test=traffic +seed=2 +cfg_offset_ps=7711 +sram_undefined=pattern",
      "+test=framing +sram_undefined=pattern",
      "+test=arith +sram_undefined=pattern",
      "+test=regs +sram_undefined=pattern",
      "+test=core_reset +sram_undefined=pattern",
      "+test=cfg_reset +sram_undefined=pattern",
      "+test=both_reset +start=random +verilator+rand+reset+2 +verilator+seed+5 +sram_undefined=pattern",
      "+test=xfer_reset +sram_undefined=pattern",
      "+test=cases +sram_undefined=pattern",
      "+test=lone +sram_undefined=pattern"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/det_model.py",
  "macros": [
    "fakeram7_64x256",
    "det_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/det_node/config.mk",
    "sdc": [
      "constraints/det_node_func.sdc",
      "constraints/det_node_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rb_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
