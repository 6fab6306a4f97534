include = ["signoff/det_node.limits.toml", "signoff/det_node_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/det_node/synth.v"
def = "build/det_node/final.def"
gds = "build/det_node/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_node_func.sdc", "constraints/det_node_scan.sdc", "constraints/det_node_func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_node_shift.sdc", "constraints/det_node_scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/det_sram_trace_pkg.sv", "tb/fakeram7_64x256.sv"]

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

# POWER TARGET
# Release 3.0 plan target at TT on the workload, 5.89 mW below the 116.39 mW
# of the release 3.0 run at cecd31a (N2 3.0, N3 1.7, N5 0.5, N6 0.69).
[[goal]]
figure = "power_mw"
max = 110.5

# PORT WRONG COPIES
# The buffer life and the register crossing as released in 3.0, each of
# which lost data at the ports. The 12-tile bench overrides NUM_TILES, so it
# runs as a command, at a release.
[[fault]]
name = "rtl-slot-b-open-at-drop"
patch = "tests/faults/ports/rtl-slot-b-open-at-drop.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-slot-b-open-at-drop-12"
patch = "tests/faults/ports/rtl-slot-b-open-at-drop.patch"
command = "make bench12"
says = "FAIL det_node_12_tb test=slot_b_drop,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-ack-after-withdrawn"
patch = "tests/faults/ports/rtl-ack-after-withdrawn.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"

[[fault]]
name = "rtl-ack-after-withdrawn-12"
patch = "tests/faults/ports/rtl-ack-after-withdrawn.patch"
command = "make bench12"
says = "FAIL det_node_12_tb test=reg_rerun,sram_undefined=pattern"
release = true

# RECOVERY WRONG COPIES
# Changes of the kinds that an area and power recovery makes, each of which
# the named run must fail. In two states the Gram copy shows only through
# the SRAM model's changing pattern between reads, which every run but the
# workload asks for, and the reset copy only from a random start or a core
# reset in mid-traffic, so both run in every sign-off. The egress word copy fails the first result of every run, as
# many mutants do, so it runs only at a release.
[[fault]]
name = "rtl-gram-ungated"
patch = "tests/faults/recovery/rtl-gram-ungated.patch"
fails = "bench:run/test=lone,sram_undefined=pattern"

[[fault]]
name = "rtl-word-valid-unreset"
patch = "tests/faults/recovery/rtl-word-valid-unreset.patch"
fails = "bench:run/test=both_reset,start=random,verilator+rand+reset+2,verilator+seed+5,sram_undefined=pattern"

[[fault]]
name = "rtl-word-enable-open"
patch = "tests/faults/recovery/rtl-word-enable-open.patch"
fails = "bench:run/test=workload"
release = true

# ERR_COUNT AND ID WRONG COPIES
# Each copy must fail the model test, bench run or proof named here. The
# 12-tile bench overrides NUM_TILES, so it runs as a command. A bench copy
# takes about 4 minutes, so those that a proof or another copy also catches
# run only at a release.
[[fault]]
name = "model-counts-frames"
patch = "tests/faults/err_count/model-counts-frames.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_frame_cut_by_bad_header_is_one_event"
says = "FAILED tests/test_model.py::test_err_count_frame_cut_by_bad_header_is_one_event"

[[fault]]
name = "model-headers-only-short"
patch = "tests/faults/err_count/model-headers-only.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_short_frame"
says = "FAILED tests/test_model.py::test_err_count_short_frame"

[[fault]]
name = "model-headers-only-long"
patch = "tests/faults/err_count/model-headers-only.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_long_frame"
says = "FAILED tests/test_model.py::test_err_count_long_frame"

[[fault]]
name = "model-lengths-only"
patch = "tests/faults/err_count/model-lengths-only.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_bad_header"
says = "FAILED tests/test_model.py::test_err_count_bad_header"

[[fault]]
name = "model-adjacent-merged"
patch = "tests/faults/err_count/model-adjacent-merged.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_two_discards_are_two_events"
says = "FAILED tests/test_model.py::test_err_count_two_discards_are_two_events"

[[fault]]
name = "model-count-wraps"
patch = "tests/faults/err_count/model-count-wraps.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_saturates"
says = "FAILED tests/test_model.py::test_err_count_saturates"

[[fault]]
name = "model-start-keeps-count"
patch = "tests/faults/err_count/model-start-keeps-count.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_cleared_by_start"
says = "FAILED tests/test_model.py::test_err_count_cleared_by_start"

[[fault]]
name = "model-discard-wins"
patch = "tests/faults/err_count/model-discard-wins.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_start_wins_over_a_discard"
says = "FAILED tests/test_model.py::test_err_count_start_wins_over_a_discard"

[[fault]]
name = "model-ignored-start-clears"
patch = "tests/faults/err_count/model-ignored-start-clears.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_kept_by_an_ignored_start"
says = "FAILED tests/test_model.py::test_err_count_kept_by_an_ignored_start"

[[fault]]
name = "model-read-after-increment"
patch = "tests/faults/err_count/model-read-after-increment.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_count_read_at_an_increment"
says = "FAILED tests/test_model.py::test_err_count_read_at_an_increment"

[[fault]]
name = "model-revision-zero"
patch = "tests/faults/err_count/model-revision-zero.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_id"
says = "FAILED tests/test_model.py::test_id"

[[fault]]
name = "rtl-start-keeps-count-proof"
patch = "tests/faults/err_count/rtl-start-keeps-count.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_start.sby ended FAIL"

[[fault]]
name = "rtl-write-loads-proof"
patch = "tests/faults/err_count/rtl-write-loads.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_every_read.sby ended FAIL"

[[fault]]
name = "rtl-discard-wins-proof"
patch = "tests/faults/err_count/rtl-discard-wins.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_start.sby ended FAIL"

[[fault]]
name = "rtl-discard-wins-cover"
patch = "tests/faults/err_count/rtl-discard-wins.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_cover.sby ended FAIL"

[[fault]]
name = "rtl-read-after-increment-proof"
patch = "tests/faults/err_count/rtl-read-after-increment.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_read.sby ended FAIL"

[[fault]]
name = "rtl-ignored-start-clears-proof"
patch = "tests/faults/err_count/rtl-ignored-start-clears.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_every_read.sby ended FAIL"

[[fault]]
name = "rtl-upper-bits-proof"
patch = "tests/faults/err_count/rtl-upper-bits.patch"
command = "bash tb/formal/err_count.sh"
says = "err_count_every_read.sby ended FAIL"

[[fault]]
name = "rtl-short-uncounted"
patch = "tests/faults/err_count/rtl-short-uncounted.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-long-uncounted"
patch = "tests/faults/err_count/rtl-long-uncounted.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-bad-header-uncounted"
patch = "tests/faults/err_count/rtl-bad-header-uncounted.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-cut-counted-twice"
patch = "tests/faults/err_count/rtl-cut-counted-twice.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-count-wraps"
patch = "tests/faults/err_count/rtl-count-wraps.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-start-keeps-count"
patch = "tests/faults/err_count/rtl-start-keeps-count.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-ignored-start-clears"
patch = "tests/faults/err_count/rtl-ignored-start-clears.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-upper-bits"
patch = "tests/faults/err_count/rtl-upper-bits.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-write-loads"
patch = "tests/faults/err_count/rtl-write-loads.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-revision-zero"
patch = "tests/faults/err_count/rtl-revision-zero.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-revision-zero-12"
patch = "tests/faults/err_count/rtl-revision-zero.patch"
command = "make bench12"
says = "ID read 5a0d000c"
release = true

[[fault]]
name = "rtl-tie-swapped"
patch = "tests/faults/err_count/rtl-tie-swapped.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"

[[fault]]
name = "rtl-tie-swapped-12"
patch = "tests/faults/err_count/rtl-tie-swapped.patch"
command = "make bench12"
says = "ID read 5a0d050c"
release = true

[[fault]]
name = "netlist-tie-swapped"
build = "python3 tests/faults/revision/swap_tie.py build/det_node/synth.v 0"
command = "python3 scripts/revision_ties.py build/det_node/synth.v"
says = "bit 0: u_regs.u_revision.u_tie_low_0 has no load"
needs = ["build/det_node/synth.v"]

# ERR_LOST WRONG COPIES
# Made by scripts/fault_patches.py from tests/faults/err_lost/copies.toml.
# Each must fail the proof, bench run or model test named here. A bench copy
# costs a build of the bench, several minutes, in every sign-off run. Bench
# copies that a proof also catches, among them the three behind the framing
# run's sweeps at the edge of an access, and the 12-tile bench copy, run only
# at a release.
[[fault]]
name = "rtl-never-set-proof"
patch = "tests/faults/err_lost/rtl-never-set.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-set-at-limit-proof"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-ignored-proof"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-ignored-proof"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-write-bit-5-proof"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-proof"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_clear.sby ended FAIL"

[[fault]]
name = "rtl-start-clears-proof"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_start.sby ended FAIL"

[[fault]]
name = "rtl-reset-keeps-proof"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_every_edge.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-proof"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-wrong-bit-proof"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_read.sby ended FAIL"

[[fault]]
name = "rtl-clear-wins-cover"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-read-after-set-cover"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_cover.sby ended FAIL"

[[fault]]
name = "rtl-start-hides-set-proof"
patch = "tests/faults/err_lost/rtl-start-hides-set.patch"
command = "bash tb/formal/err_lost.sh"
says = "err_lost_start.sby ended FAIL"

[[fault]]
name = "rtl-never-set"
patch = "tests/faults/err_lost/rtl-never-set.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-any-access-clears"
patch = "tests/faults/err_lost/rtl-any-access-clears.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"

[[fault]]
name = "rtl-revision-three"
patch = "tests/faults/err_lost/rtl-revision-three.patch"
fails = "bench:run/test=regs,sram_undefined=pattern"

[[fault]]
name = "rtl-set-at-limit"
patch = "tests/faults/err_lost/rtl-set-at-limit.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-clear-ignored"
patch = "tests/faults/err_lost/rtl-clear-ignored.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-write-ignored"
patch = "tests/faults/err_lost/rtl-write-ignored.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-write-bit-5"
patch = "tests/faults/err_lost/rtl-write-bit-5.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-start-clears"
patch = "tests/faults/err_lost/rtl-start-clears.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-reset-keeps"
patch = "tests/faults/err_lost/rtl-reset-keeps.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-wrong-bit"
patch = "tests/faults/err_lost/rtl-wrong-bit.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-clear-wins"
patch = "tests/faults/err_lost/rtl-clear-wins.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-read-after-set"
patch = "tests/faults/err_lost/rtl-read-after-set.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-start-hides-set"
patch = "tests/faults/err_lost/rtl-start-hides-set.patch"
fails = "bench:run/test=framing,sram_undefined=pattern"
release = true

[[fault]]
name = "rtl-revision-three-12"
patch = "tests/faults/err_lost/rtl-revision-three.patch"
command = "make bench12"
says = "ID read 5a0d030c"
release = true

[[fault]]
name = "model-never-set"
patch = "tests/faults/err_lost/model-never-set.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_set_by_the_first_uncounted_event"
says = "FAILED tests/test_model.py::test_err_lost_set_by_the_first_uncounted_event"

[[fault]]
name = "model-set-at-limit"
patch = "tests/faults/err_lost/model-set-at-limit.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-stream-at-limit"
patch = "tests/faults/err_lost/model-stream-at-limit.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_not_set_by_reaching_the_limit"
says = "FAILED tests/test_model.py::test_err_lost_not_set_by_reaching_the_limit"

[[fault]]
name = "model-not-sticky"
patch = "tests/faults/err_lost/model-not-sticky.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_sticks"
says = "FAILED tests/test_model.py::test_err_lost_sticks"

[[fault]]
name = "model-clear-ignored"
patch = "tests/faults/err_lost/model-clear-ignored.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_cleared_by_clear"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_clear"

[[fault]]
name = "model-write-ignored"
patch = "tests/faults/err_lost/model-write-ignored.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-any-write-clears"
patch = "tests/faults/err_lost/model-any-write-clears.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_kept_by_writes_of_other_bits"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_writes_of_other_bits"

[[fault]]
name = "model-clear-wins"
patch = "tests/faults/err_lost/model-clear-wins.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_set_wins_over_a_clear"
says = "FAILED tests/test_model.py::test_err_lost_set_wins_over_a_clear"

[[fault]]
name = "model-start-clears"
patch = "tests/faults/err_lost/model-start-clears.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_kept_by_start"
says = "FAILED tests/test_model.py::test_err_lost_kept_by_start"

[[fault]]
name = "model-start-hides-set"
patch = "tests/faults/err_lost/model-start-hides-set.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_set_at_the_edge_of_start"
says = "FAILED tests/test_model.py::test_err_lost_set_at_the_edge_of_start"

[[fault]]
name = "model-reset-keeps"
patch = "tests/faults/err_lost/model-reset-keeps.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_cleared_by_reset"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_reset"

[[fault]]
name = "model-read-after-set"
patch = "tests/faults/err_lost/model-read-after-set.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_read_at_a_set"
says = "FAILED tests/test_model.py::test_err_lost_read_at_a_set"

[[fault]]
name = "model-wrong-bit"
patch = "tests/faults/err_lost/model-wrong-bit.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_err_lost_cleared_by_a_write_of_one"
says = "FAILED tests/test_model.py::test_err_lost_cleared_by_a_write_of_one"

[[fault]]
name = "model-revision-three"
patch = "tests/faults/err_lost/model-revision-three.patch"
command = "python3 -m pytest -q -p no:cacheprovider tests/test_model.py -k test_id"
says = "FAILED tests/test_model.py::test_id"
