#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from census import read_power

ROOT = Path(__file__).resolve().parent.parent
GATE_POWER_MW = 0.0015                  # one clock gate at TT (Release 3.0 plan, N2)
DUTY = re.compile(r"^DUTY (\S+) (\d+)$")


def fail(message):
    print(f"load_duty: FAIL, {message}")
    sys.exit(1)

# REGISTER GROUPS
# Each group lists its registers, by name in the power report, with the
# probe's condition that loads each of them, and the clock gates it takes
# (none for a group that is measured but not gated).
GROUPS = [
    ("broadcast stations, tile_held", [(r"u_broadcast\.g_station\[\d\]\.u_station\.tile_held\[", 0)], 4),
    ("broadcast root, root_held", [(r"u_broadcast\.root_held\[", 1)], 1),
    ("broadcast stores, read_select", [(r"u_broadcast\.g_store\[0\]\.u_store\.read_select\[", 2),
                                       (r"u_broadcast\.g_store\[1\]\.u_store\.read_select\[", 3)], 0),
    ("broadcast root and stations, stream", [(r"u_broadcast\.root_stream\[", 4),
                                             (r"u_broadcast\.g_station\[\d\]\.u_station\.tile_stream\[", 5)], 5),
    ("collector stations, data", [(r"u_collector\.g_station\[\d\]\.u_station\.data\[", 6)], 4),
    ("collector, row", [(r"u_collector\.row\[", 7)], 1),
]
REFERENCES = [
    (8, "held-row valid of row group 0"),
    (9, "stream valid at the read edge"),
    (10, "store A read"),
    (11, "store B read"),
    (12, "core reset"),
]


def run_probe(build, run):
    binary = build / "obj" / "duty"
    command = ["verilator", "--binary", "--timing", "-j", "8", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "det_load_duty", "-f", "tb/det_node_tb.f",
               "scripts/load_duty/det_load_duty.sv", "-Mdir", str(build / "obj"), "-o", "duty"]
    build.mkdir(parents=True, exist_ok=True)
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the probe did not build, see {build / 'build.log'}")
    result = subprocess.run([str(binary), *run.split(), "+period_ns=1"], cwd=ROOT, text=True, capture_output=True,
                            timeout=600)
    (build / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"the bench run did not pass, see {build / 'run.log'}")
    counts = {}
    for line in result.stdout.splitlines():
        match = DUTY.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "cycles" not in counts or not counts["cycles"]:
        fail("the probe printed no cycle count")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder of the top, with power/")
    parser.add_argument("--run", default="+test=workload")
    parser.add_argument("--build", default="build/load_duty")
    args = parser.parse_args()

    power = read_power(Path(args.signoff) / "power/instances.tsv")
    counts = run_probe(ROOT / args.build, args.run)
    cycles = counts["cycles"]

    def duty(index):
        if str(index) not in counts:
            fail(f"the probe printed no count for condition {index}")
        return counts[str(index)] / cycles

    print(f"load_duty: {args.run}, {cycles} core_clk cycles")
    rows = []
    saved_total = 0.0
    for name, registers, gates in GROUPS:
        count = 0
        group_internal = 0.0
        idle_internal = 0.0
        for instance, (cell, value, *_) in power.items():
            if not re.match(r"^(DFF|SDF)", cell):
                continue
            for pattern, index in registers:
                if re.match(pattern, instance.replace("\\", "")):
                    count += 1
                    group_internal += value * 1e3
                    idle_internal += value * 1e3 * (1 - duty(index))
        if not count:
            fail(f"no flops of {name} in the power report")
        share = 1 - idle_internal / group_internal
        saved = idle_internal - gates * GATE_POWER_MW if gates else 0.0
        saved_total += saved
        rows.append((name, count, group_internal, share, gates, saved))

    print("===================================  =====  =============  ==========  =====  =========")
    print("register group                       flops  internal (mW)  load share  gates  save (mW)")
    print("===================================  =====  =============  ==========  =====  =========")
    for name, count, group_internal, share, gates, saved in rows:
        print(f"{name:<35}  {count:>5}  {group_internal:>13.3f}  {share:>10.3f}  {gates:>5}  {saved:>9.3f}")
    print("===================================  =====  =============  ==========  =====  =========")
    print(f"load_duty: {saved_total:.3f} mW saved in all, after {GATE_POWER_MW * 1e3:.1f} uW a gate")
    for index, name in REFERENCES:
        print(f"load_duty: {name}: {duty(index):.3f}")


if __name__ == "__main__":
    sys.exit(main())
