include = ["signoff/det_node.limits.toml", "signoff/det_node_bumps.toml"]
design = "build/det_node_eco1/design.json"
patience = 4

[files]
synth = "build/det_node_eco1/synth.v"
def = "build/det_node_eco1/final.def"
gds = "build/det_node_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_node_func.sdc", "constraints/det_node_scan.sdc", "constraints/det_node_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_node_shift.sdc", "constraints/det_node_scan.sdc"]

# FROZEN
# The routed node of release 1.0.1 is the start. The ECO adds cells in free
# sites and moves none. The sixteen ERR_COUNT flops are new sinks of one leaf
# of the register tree, which clock_tree lists as changes.
[frozen]
start = "build/det_node/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.err_count*"]
reason = "u_regs.err_count[15:0] are the new ERR_COUNT register, sixteen scan flops added by the ECO on the leaf clkbuf_leaf_174_core_clk of the register tree"

# ECO TARGETS
# The plan: 16 counter flops, a 16-bit incrementer with saturation, the START
# and reset clear, the read select of two addresses and one gate pair for each
# of the 16 read data bits, about 110 cells. Nothing of the start is removed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 50

# About 110 new nets, one for each new cell, and about 30 start nets that gain
# or lose a pin: the 16 read data flop inputs, 8 register outputs read by the
# decode, the reset, the frame_error pulse, the clock leaf, scan enable and the
# chain join. The router may shift up to 60 neighbours besides.
[[goal]]
figure = "nets_rerouted"
max = 200

[[macro]]
name = "fakeram7_64x256"
model = ["build/det_node_eco1/source/tb/det_sram_trace_pkg.sv", "build/det_node_eco1/source/tb/fakeram7_64x256.sv"]

[[macro]]
name = "det_tile"
lef = "build/det_tile/det_tile.lef"
gds = "build/det_tile/final.gds"
lib = { slow = "build/det_tile/det_tile_ss.lib", typical = "build/det_tile/det_tile_tt.lib", fast = "build/det_tile/det_tile_ff.lib" }
report = "build/signoff/det_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0, "g_tiles_16.u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, through the tiles' chains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cross_request", "u_bridge.cross_ack"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_wdata"]
reason = "register payload held stable in cfg_clk registers while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata"]
reason = "read data held stable in core_clk registers until the synchronized acknowledge has been seen"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 15; the port is 32 bits wide for reads"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
