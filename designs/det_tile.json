{
  "top": "det_tile",
  "files": [
    "rtl/det_pkg.sv",
    "rtl/det_clock_gate.sv",
    "rtl/det_round_sat.sv",
    "rtl/det_held_row.sv",
    "rtl/det_mac_lane.sv",
    "rtl/det_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "det_node_tb",
    "files": ["tb/det_node_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_00",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/det_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/det_tile/config.mk", "sdc": ["constraints/det_tile_func.sdc", "constraints/det_tile_scan.sdc"]},
  "goal": {"figure": "bench_pass_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
