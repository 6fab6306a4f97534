#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# ACTIVITY OF NEW CLOCK GATES
# A sign-off activity table comes from a gate-level run of one netlist. For
# a later netlist whose registers have moved behind new clock gates, this
# writes a copy of the table in which each such register takes the pins of
# its namesake in the table (the same register under its earlier cell name),
# and its clock pin and the gate's output toggle at the gate's measured
# enable duty. The duties come from scripts/hold_duty (GATED_UNITS=1).
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GATE = re.compile(r"^hold_duty: gate (\S+), \d+ edges enabled, duty (\S+)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"gated_activity: {message}")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def read_cells(netlist):
    # Instance name, master and pin-to-net map of every cell of the netlist.
    cells = {}
    text = Path(netlist).read_text()
    for block in re.split(r";\s*\n", text):
        match = CELL.match(block)
        if not match or match.group(1) in {"module", "input", "output", "wire", "assign", "endmodule"}:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(block)}
        cells[unescape(match.group(2))] = (match.group(1), pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity table of the sign-off run (activity/activity.tcl)")
    parser.add_argument("netlist", help="synthesized netlist of the later build")
    parser.add_argument("duties", help="output of scripts/hold_duty/hold_duty.sh with GATED_UNITS=1")
    parser.add_argument("out", help="activity table to write")
    args = parser.parse_args()

    lines = Path(args.activity).read_text().splitlines()
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None:
        fail("the table has no closing loop")
    table = {}
    for line in lines[:end]:
        match = LINE.match(line)
        if not match:
            fail(f"line not understood: {line[:80]}")
        table[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    clock = table.get("core_clk")
    if clock is None:
        fail("no activity for core_clk")

    duties = {}
    for line in Path(args.duties).read_text().splitlines():
        match = GATE.match(line)
        if match:
            duties[match.group(1)] = float(match.group(2))
    if not duties:
        fail("no gate duties in the duty file")

    # Registers by the name before the cell suffix, for the namesake lookup.
    by_register = {}
    for name in table:
        instance, _, pin = name.rpartition(".")
        register = instance.split("$", 1)[0]
        by_register.setdefault(register, {}).setdefault(instance, {})[pin] = table[name]

    cells = read_cells(args.netlist)
    added = {}
    for gate, duty in sorted(duties.items()):
        icg = f"{gate}.u_icg"
        if icg not in cells:
            fail(f"no clock gate {icg} in the netlist")
        gated_net = cells[icg][1].get("GCLK")
        rate = (clock[0] * duty, clock[1] * duty)
        added[f"{icg}.GCLK"] = rate
        flops = [name for name, (master, pins) in cells.items()
                 if pins.get("CLK") == gated_net and re.match(r"^(DFF|SDF)", master)]
        if not flops:
            fail(f"{gate} clocks no register")
        for flop in flops:
            register = flop.split("$", 1)[0]
            namesakes = by_register.get(register, {})
            if len(namesakes) != 1:
                fail(f"{flop} has {len(namesakes)} namesakes in the table")
            for pin, value in next(iter(namesakes.values())).items():
                if pin not in {"CLK", "D"}:
                    added[f"{flop}.{pin}"] = value
            added[f"{flop}.CLK"] = rate
        print(f"gated_activity: {gate}: {len(flops)} registers at duty {duty:.4f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:end]) + "\n")
        for name, (density, high) in added.items():
            handle.write(f'set "::so::activity({escape(name)})" {{{density:g} {high:g}}}\n')
        handle.write("\n".join(lines[end:]) + "\n")
    print(f"gated_activity: {len(added)} pins added to {len(table)}")


if __name__ == "__main__":
    main()
