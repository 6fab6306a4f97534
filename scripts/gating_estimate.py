#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

from census import fail, need, read_power, rst_table

# ESTIMATE OF CLOCK GATING
# Each register group (one RTL register, all bits) whose clock pins toggle
# at the clock's rate is priced as if a clock gate stopped it in the cycles
# where it does not load. The load share L is taken as twice the share of
# cycles in which a bit's output toggles, since a loaded bit of random data
# changes in half of the loads, and is at most 1. Internal power is assumed
# to scale with L, leakage and switching at the outputs to stay.
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"^(DFF|SDF)")


def read_activity(path):
    # The table ends with the loop that applies it to every pin and port.
    rates = {}
    lines = need(path).read_text().splitlines()
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for line in lines[:end]:
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: line not understood: {line[:80]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def register_group(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name).removesuffix("[]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder of one level, with power/ and activity/")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    folder = Path(args.signoff)
    power = read_power(folder / "power/instances.tsv")
    rates = read_activity(folder / "activity/activity.tcl")
    if args.clock not in rates:
        fail(f"no activity for the clock {args.clock}")
    clock_rate = rates[args.clock]

    groups = collections.defaultdict(lambda: {"flops": 0, "internal": 0.0, "total": 0.0, "toggles": 0.0})
    free = gated = 0
    for instance, (cell, internal, switching, leakage, total) in power.items():
        if not FLOP.match(cell):
            continue
        name = instance.replace("\\", "")
        if f"{name}.CLK" not in rates:
            fail(f"no clock pin activity for {name}")
        if rates[f"{name}.CLK"] < 0.99 * clock_rate:
            gated += 1
            continue
        free += 1
        output = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
        if output is None:
            fail(f"no output activity for {name}")
        group = groups[register_group(instance)]
        group["flops"] += 1
        group["internal"] += internal
        group["total"] += total
        group["toggles"] += output

    rows = []
    saved_total = 0.0
    for name, group in groups.items():
        toggle_share = group["toggles"] / group["flops"] / clock_rate
        load_share = min(1.0, 2 * toggle_share)
        saved = (1 - load_share) * group["internal"]
        saved_total += saved
        rows.append((name, group["flops"], group["total"] * 1e3, toggle_share, load_share, saved * 1e3))
    rows.sort(key=lambda row: -row[5])
    print(f"gating_estimate: {free} flops clocked every cycle, {gated} behind a gate or a slower clock")
    print(rst_table(["register", "flops", "power (mW)", "toggle share", "load share", "saved (mW)"],
                    [(name, flops, f"{total:.3f}", f"{toggle:.3f}", f"{load:.2f}", f"{saved:.3f}")
                     for name, flops, total, toggle, load, saved in rows[:args.rows]]))
    print(f"gating_estimate: {saved_total * 1e3:.3f} mW of internal power in cycles without a load, "
          f"over all {len(rows)} groups")


if __name__ == "__main__":
    main()
