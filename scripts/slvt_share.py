#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(
        description="SLVT cells as a share of all standard cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    counts = {}
    with open(args.netlist) as netlist:
        for base, flavour in CELL.findall(netlist.read()):
            if base.startswith(PHYSICAL):
                continue
            counts[flavour] = counts.get(flavour, 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no ASAP7 cells found in {args.netlist}")
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"slvt_share: {counts.get('SL', 0)} of {total} cells are SLVT ({share:.1f}%); {flavours}")
    if share > args.max_percent:
        sys.exit(f"slvt_share: FAIL, SLVT share {share:.1f}% is above {args.max_percent:g}%")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
