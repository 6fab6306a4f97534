#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", re.M)
LIB_STATE = re.compile(r"^\s*(ff|latch)\s*\(", re.M)
REVISION = re.compile(r"ID_REVISION\s*=\s*8'h([0-9A-Fa-f]{2})")
TIE_PINS = {"TIEHIx1_ASAP7_75t_L": ("H", 1), "TIELOx1_ASAP7_75t_L": ("L", 0)}


def read_libraries(paths):
    """Output pins and sequential cells of every Liberty cell."""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIB_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs[name] = {pin for pin, direction in LIB_PIN.findall(body) if direction == "output"}
            if LIB_STATE.search(body):
                sequential.add(name)
    return outputs, sequential


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances of the first module as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.index("endmodule")]
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        connections = {pin: clean(net) for pin, net in PIN.findall(pins) if net}
        instances.append((cell, clean(name), connections))
    return instances


def main():
    parser = argparse.ArgumentParser(
        description="ID revision ties of the node: both cells of each pair kept, each bit read from its tie")
    parser.add_argument("netlist")
    parser.add_argument("--package", default="rtl/det_pkg.sv")
    parser.add_argument("--prefix", default="u_regs.u_revision.")
    parser.add_argument("--register", default="u_regs.acc_rdata")
    parser.add_argument("--max-loads", type=int, default=1)
    args = parser.parse_args()

    with open(args.package) as handle:
        match = REVISION.search(handle.read())
    if not match:
        sys.exit(f"revision_ties: FAIL, no ID_REVISION in {args.package}")
    value = int(match.group(1), 16)

    libraries = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*")))
    if not libraries:
        sys.exit("revision_ties: FAIL, no ASAP7 Liberty files found under FLOW_HOME")
    outputs, sequential = read_libraries(libraries)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"revision_ties: FAIL, no instances read from {args.netlist}")

    # NET READERS
    readers = {}
    by_name = {}
    for cell, name, connections in instances:
        by_name[name] = (cell, connections)
        for pin, net in connections.items():
            if pin not in outputs.get(cell, set()):
                readers.setdefault(net, []).append((cell, name, pin))

    def registers_reached(net):
        """Registers and macros whose inputs the net reaches through logic."""
        reached = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin in readers.get(current, []):
                if cell in sequential or cell not in outputs:
                    reached.add(f"{name}/{pin}")
                    continue
                pending.extend(net for pin, net in by_name[name][1].items() if pin in outputs[cell])
        return reached

    # PAIRS
    failures = []
    print(f"revision_ties: {args.netlist}, ID_REVISION 0x{value:02X}")
    print("bit  value  read tie          loads  other tie loads  registers reached")
    for bit in range(8):
        expected = (value >> bit) & 1
        ties = {}
        for kind, cell in (("high", "TIEHIx1_ASAP7_75t_L"), ("low", "TIELOx1_ASAP7_75t_L")):
            name = f"{args.prefix}u_tie_{kind}_{bit}"
            if name not in by_name:
                failures.append(f"bit {bit}: {name} is missing")
                continue
            if by_name[name][0] != cell:
                failures.append(f"bit {bit}: {name} is a {by_name[name][0]}, not a {cell}")
                continue
            pin, level = TIE_PINS[cell]
            net = by_name[name][1].get(pin)
            ties[level] = (name, net, len(readers.get(net, [])) if net else 0)
        if len(ties) != 2:
            continue

        read_name, read_net, read_loads = ties[expected]
        other_name, _, other_loads = ties[1 - expected]
        reached = sorted(registers_reached(read_net)) if read_net else []
        target = f"{args.register}[{8 + bit}]"
        print(f"{bit:>3}  {expected:>5}  {read_name.rsplit('.', 1)[-1]:<16}  {read_loads:>5}  "
              f"{other_loads:>15}  {', '.join(reached) or 'none'}")
        if read_loads == 0:
            failures.append(f"bit {bit}: {read_name} has no load, so the bit is not read from its tie")
        if read_loads > args.max_loads:
            failures.append(f"bit {bit}: {read_name} has {read_loads} loads, more than {args.max_loads}")
        if other_loads:
            failures.append(f"bit {bit}: {other_name} has {other_loads} loads, but it should be unloaded "
                            f"for revision 0x{value:02X}")
        if not any(register.startswith(target) for register in reached):
            failures.append(f"bit {bit}: {read_name} does not reach {target}")
        strays = [register for register in reached if not register.startswith(target)]
        if strays:
            failures.append(f"bit {bit}: {read_name} also reaches {', '.join(strays)}")

    for failure in failures:
        print(f"revision_ties: {failure}")
    if failures:
        sys.exit(f"revision_ties: FAIL, {len(failures)} problems")
    print("revision_ties: PASS")


if __name__ == "__main__":
    main()
