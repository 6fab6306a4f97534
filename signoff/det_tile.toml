include = ["signoff/det_tile.limits.toml", "signoff/det_tile_sources.toml"]
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/synth.v"
def = "build/det_tile/final.def"
gds = "build/det_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile_func.sdc", "constraints/det_tile_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile_shift.sdc", "constraints/det_tile_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.015, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bc_*"
modes = ["func", "shift"]
input_ns = [0.015, 0.4]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.015, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.5]

# POWER TARGET
# Release 3.0 plan target at TT on the workload, 0.07 mW below the 4.177 mW
# of the release 3.0 run at cecd31a (N5 0.03, N6 0.04).
[[goal]]
figure = "power_mw"
max = 4.107

# RECOVERY WRONG COPIES
# Tile changes of the kinds that an area and power recovery makes. The
# buffer toggle behind the input gate shows only after an odd number of
# idle windows, which the workload first meets at frame 4 and the lone run's
# gap sweep runs again and again, so it runs in every sign-off. The late
# gate fails the first result of every run, so it runs only at a release.
[[fault]]
name = "rtl-tile-side-gated"
patch = "tests/faults/recovery/rtl-tile-side-gated.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "rtl-tile-gate-late"
patch = "tests/faults/recovery/rtl-tile-gate-late.patch"
fails = "bench:run/test=workload"
release = true
