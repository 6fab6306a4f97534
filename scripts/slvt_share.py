#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\s+(\S+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# The spare stage names every cell it adds spare_. Spares are left out of the
# share, which is a figure of the function cells.
def is_spare(name):
    return name.lstrip("\\").rsplit("/", 1)[-1].startswith("spare_")


def main():
    parser = argparse.ArgumentParser(
        description="SLVT cells as a share of all standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    counts = {}
    spares = {}
    with open(args.netlist) as netlist:
        for base, flavour, name in CELL.findall(netlist.read()):
            if base.startswith(PHYSICAL):
                continue
            if is_spare(name):
                spares[flavour] = spares.get(flavour, 0) + 1
                continue
            counts[flavour] = counts.get(flavour, 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no ASAP7 cells found in {args.netlist}")
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"slvt_share: {counts.get('SL', 0)} of {total} cells are SLVT ({share:.1f}%); {flavours}")
    print(f"slvt_share: {sum(spares.values())} spare cells left out, {spares.get('SL', 0)} of them SLVT")
    if share > args.max_percent:
        sys.exit(f"slvt_share: FAIL, SLVT share {share:.1f}% is above {args.max_percent:g}%")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
