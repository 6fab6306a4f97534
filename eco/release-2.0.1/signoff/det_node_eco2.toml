include = ["signoff/det_node.limits.toml", "signoff/det_node_bumps.toml"]
design = "build/det_node_eco2/design.json"
patience = 4

[files]
synth = "build/det_node_eco2/synth.v"
def = "build/det_node_eco2/final.def"
gds = "build/det_node_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_node_func.sdc", "constraints/det_node_scan.sdc", "constraints/det_node_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_node_shift.sdc", "constraints/det_node_scan.sdc"]

# FROZEN
# The routed node of release 2.0 is the start, and the change is made in
# metal alone from its spare cells and revision ties: no cell is added,
# removed, moved or resized, and the fill stays. Wires may change on M1 to M5
# and the vias V1 to V4 between them; M6 to M9 and every via that lands on
# them (V5 to V8) stay as they are.
[frozen]
start = "build/det_node/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ECO TARGETS
# The plan: one spare flop and 12 spare gates of the register block's region
# (the sticky bit, its set, clear and reset terms and the STATUS read term),
# and one revision bit moved to the high tie of its pair.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About 13 new nets between spare cells, 17 start nets that gain or lose a
# pin (the 9 nets that the new terms read, the read data flop's input, the
# clock leaf, the scan enable branch, the chain join, the two tie nets of the
# region's clusters and the two revision nets of bit 0). Nothing else is
# rerouted, since every other wire is held while these route.
[[goal]]
figure = "nets_rerouted"
max = 40

[[macro]]
name = "fakeram7_64x256"
model = ["build/det_node_eco2/source/tb/det_sram_trace_pkg.sv", "build/det_node_eco2/source/tb/fakeram7_64x256.sv"]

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

# ERR_LOST AND ID WRONG COPIES
# Each copy is a change to one patch in eco/, so make eco-source rebuilds the
# patched copy that this configuration reads with the wrong change in it
# (tests/faults/err_lost, made by scripts/eco_fault_patches.py). Each must
# fail the proof, bench run or model test named here. Bench copies that a
# proof also catches, and the 12-tile bench copy, run only at a release.
[[fault]]
name = "rtl-never-set-proof"
patch = "tests/faults/err_lost/rtl-never-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-set-at-limit-proof"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-ignored-proof"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-ignored-proof"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-bit-5-proof"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-proof"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-start-clears-proof"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_start.sby ended FAIL"

[[fault]]
name = "rtl-reset-keeps-proof"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-proof"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-wrong-bit-proof"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-cover"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-cover"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
build = "make eco-source"
command = "make eco-formal"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-never-set"
patch = "tests/faults/err_lost/rtl-never-set.patch"
build = "make eco-source"
fails = "bench:run/test=framing"

[[fault]]
name = "rtl-any-access-clears"
patch = "tests/faults/err_lost/rtl-any-access-clears.patch"
build = "make eco-source"
fails = "bench:run/test=framing"

[[fault]]
name = "rtl-revision-two"
patch = "tests/faults/err_lost/rtl-revision-two.patch"
build = "make eco-source"
fails = "bench:run/test=regs"

[[fault]]
name = "rtl-set-at-limit"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-clear-ignored"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-write-ignored"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-write-bit-5"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-start-clears"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-reset-keeps"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-wrong-bit"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
build = "make eco-source"
fails = "bench:run/test=framing"
release = true

[[fault]]
name = "rtl-revision-two-12"
patch = "tests/faults/err_lost/rtl-revision-two.patch"
build = "make eco-source"
command = "make eco-bench12"
says = "ID read 5a0d020c"
release = true

[[fault]]
name = "model-never-set"
patch = "tests/faults/err_lost/model-never-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_by_the_first_uncounted_event"
says = "FAILED tests/test_model.py::test_err_lost_set_by_the_first_uncounted_event"

[[fault]]
name = "model-set-at-limit"
patch = "tests/faults/err_lost/model-set-at-limit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-stream-at-limit"
patch = "tests/faults/err_lost/model-stream-at-limit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-not-sticky"
patch = "tests/faults/err_lost/model-not-sticky.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_sticks"
says = "FAILED tests/test_model.py::test_err_lost_sticks"

[[fault]]
name = "model-clear-ignored"
patch = "tests/faults/err_lost/model-clear-ignored.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_clear"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_clear"

[[fault]]
name = "model-write-ignored"
patch = "tests/faults/err_lost/model-write-ignored.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-any-write-clears"
patch = "tests/faults/err_lost/model-any-write-clears.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_kept_by_writes_of_other_bits"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_writes_of_other_bits"

[[fault]]
name = "model-clear-wins"
patch = "tests/faults/err_lost/model-clear-wins.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_wins_over_a_clear"
says = "FAILED tests/test_model.py::test_err_lost_set_wins_over_a_clear"

[[fault]]
name = "model-start-clears"
patch = "tests/faults/err_lost/model-start-clears.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_kept_by_start"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_start"

[[fault]]
name = "model-start-hides-set"
patch = "tests/faults/err_lost/model-start-hides-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_set_at_the_edge_of_start"
says = "FAILED tests/test_model.py::test_err_lost_set_at_the_edge_of_start"

[[fault]]
name = "model-reset-keeps"
patch = "tests/faults/err_lost/model-reset-keeps.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_reset"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_reset"

[[fault]]
name = "model-read-after-set"
patch = "tests/faults/err_lost/model-read-after-set.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_read_at_a_set"
says = "FAILED tests/test_model.py::test_err_lost_read_at_a_set"

[[fault]]
name = "model-wrong-bit"
patch = "tests/faults/err_lost/model-wrong-bit.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-revision-two"
patch = "tests/faults/err_lost/model-revision-two.patch"
build = "make eco-source"
command = "make eco-model-k TEST=test_id"
says = "FAILED tests/test_model.py::test_id"
