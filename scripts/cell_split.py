"""Cells of a final DEF split into function, repair, spare and physical cells."""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"cell_split: FAIL, {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            names.add(name)
    return names


def def_components(path):
    components = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return components
        if inside and line.lstrip().startswith("- "):
            words = line.split()
            components.append((words[1].replace("\\", ""), words[2]))
    fail(f"{path} has no COMPONENTS section")


def origin_of(name, master):
    # The layout names each repair cell by the step that added it (load_slew,
    # rebuffer, hold, clkbuf_leaf) and a tie cell after the pin that it feeds.
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    match = re.match(r"([a-z]+(?:_[a-z]+)*?)_?\d", name)
    return match.group(1) if match else "other"


def kind_of(name, master, function):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if name in function:
        return "function"
    return "repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--origins", action="store_true", help="also split repair cells by origin and master")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    function = netlist_instances(args.netlist)
    if not function:
        fail(f"no instance read from {args.netlist}")
    counts = {}
    areas = {}
    repair = {}
    for name, master in def_components(args.def_file):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kind = "macro" if sizes[master] > 100.0 else kind_of(name, master, function)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
        if kind == "repair":
            key = (origin_of(name, master), master)
            count, area = repair.get(key, (0, 0.0))
            repair[key] = (count + 1, area + sizes[master])
    for kind in ("function", "repair", "spare", "physical", "macro"):
        print(f"cell_split {kind:9s} {counts.get(kind, 0):8d} cells {areas.get(kind, 0.0):12.2f} um2")

    # REPAIR CELLS BY ORIGIN AND MASTER
    if args.origins:
        origins = {}
        for (origin, master), (count, area) in repair.items():
            total_count, total_area = origins.get(origin, (0, 0.0))
            origins[origin] = (total_count + count, total_area + area)
        for origin, (count, area) in sorted(origins.items(), key=lambda item: -item[1][1]):
            print(f"cell_split origin {origin:12s} {count:8d} cells {area:12.2f} um2")
        for (origin, master), (count, area) in sorted(repair.items(), key=lambda item: (item[0][0], -item[1][1])):
            print(f"cell_split master {origin:12s} {master:24s} {count:8d} cells {area:12.2f} um2")


if __name__ == "__main__":
    main()
