#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
KIND_NAME = re.compile(r"^[a-z0-9]+$")


class CheckError(Exception):
    pass


# PLAN
def read_plan(path):
    plan = {"distance": None, "sequential": None, "kinds": [], "regions": [], "revision": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the plan {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key == "distance" and len(fields) == 2:
                plan["distance"] = float(fields[1])
            elif key == "sequential" and len(fields) == 2:
                plan["sequential"] = re.compile(fields[1])
            elif key == "kind" and len(fields) == 4 and KIND_NAME.match(fields[1]) and int(fields[3]) > 0 \
                    and fields[1] not in (kind for kind, _, _ in plan["kinds"]):
                plan["kinds"].append((fields[1], fields[2], int(fields[3])))
            elif key == "region" and len(fields) >= 4:
                plan["regions"].append((fields[1], int(fields[2]), fields[3:]))
            elif key == "revision" and len(fields) == 3:
                plan["revision"] = (fields[1], int(fields[2], 0))
            else:
                raise ValueError
        except (ValueError, re.error):
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if plan["distance"] is None or plan["sequential"] is None or not plan["kinds"] or not plan["regions"]:
        raise CheckError(f"{path} lacks its distance, sequential, kind or region lines")
    if [count for kind, _, count in plan["kinds"] if kind == "tie"] != [1]:
        raise CheckError(f"{path} has no tie kind of one cell a cluster")
    return plan


# Every kind's cell must be in the LEFs with exactly one output, and every
# kind but the tie must have inputs for the tie to hold.
def check_kinds(plan, macros):
    for kind, cell, _ in plan["kinds"]:
        macro = macros.get(cell)
        if macro is None:
            raise CheckError(f"kind {kind}: no LEF for {cell}")
        if len(macro["outputs"]) != 1:
            raise CheckError(f"kind {kind}: {cell} has {len(macro['outputs'])} outputs")
        if bool(macro["inputs"]) == (kind == "tie"):
            raise CheckError(f"kind {kind}: {cell} has {len(macro['inputs'])} inputs")


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro = {
                "block": bool(re.search(r"CLASS (BLOCK|RING|PAD)", body)),
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "inputs": set(),
                "outputs": set(),
            }
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
                pin_body = pin.group(2)
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                if direction and direction.group(1) == "INPUT":
                    macro["inputs"].add(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    macro["outputs"].add(pin.group(1))
            macros[match.group(1)] = macro
    return macros


# DEF
def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error}")
    units = None
    components = {}
    nets = {}
    sections = set()
    section = None
    statement = ""
    in_head = False
    with source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                        sections.add(name)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = re.match(r"^\s*- (\S+) (\S+)(.*);$", statement)
                statement = ""
                if not match:
                    raise CheckError(f"{path}: component not understood: {line.strip()}")
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                components[name] = {
                    "master": master,
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "NETS":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                    in_head = True
                if in_head:
                    head = stripped.split("+", 1)[0]
                    nets[name].extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    in_head = "+" not in stripped and not stripped.endswith(";")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
    if section is not None:
        raise CheckError(f"{path}: section {section} does not end")
    return units, components, nets


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, units, components, nets, macros):
        self.units = units
        self.components = components
        self.nets = nets
        self.macros = macros
        self.pins = defaultdict(dict)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pins[inst][pin] = net
        missing = {c["master"] for c in components.values()} - set(macros)
        if missing:
            raise CheckError("no LEF for " + ", ".join(sorted(missing)[:5]))

    def macro(self, inst):
        return self.macros[self.components[inst]["master"]]

    def centre(self, inst):
        component = self.components[inst]
        width, height = self.macro(inst)["size"]
        return (component["x"] / self.units + width / 2, component["y"] / self.units + height / 2)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and pin in self.macro(inst)["outputs"]:
                return inst
        return None

    def loads(self, net, driver):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst != driver]


# REGIONS
def region_cells(design, patterns, sequential):
    named = set()
    cone = set()
    cone_flops = []
    compiled = [(p.startswith("cone:"), re.compile(p[5:] if p.startswith("cone:") else p)) for p in patterns]
    for inst in design.components:
        name = plain(inst)
        if name.startswith("spare_") or design.components[inst]["x"] is None:
            continue
        for is_cone, pattern in compiled:
            if pattern.search(name):
                (cone_flops.append if is_cone else named.add)(inst)
    nets = [design.pins[flop].get("D") for flop in cone_flops]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = design.driver(net)
        if driver is None or driver in cone:
            continue
        macro = design.macro(driver)
        if macro["block"] or sequential.search(design.components[driver]["master"]):
            continue
        cone.add(driver)
        nets.extend(design.pins[driver].get(pin) for pin in macro["inputs"])
    return named | cone


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHECKS
def check(design, plan, places_path):
    misses = []
    counts = defaultdict(int)
    largest = defaultdict(float)
    kinds = {name: (cell, count) for name, cell, count in plan["kinds"]}
    regions = {name: (clusters, patterns) for name, clusters, patterns in plan["regions"]}

    spares = defaultdict(list)
    for inst, component in design.components.items():
        if not inst.startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst)
        if not match:
            misses.append(f"spare {inst}: name not of the form spare_REGION_CLUSTER_KIND_INDEX")
            continue
        region, cluster, tie, kind, _ = match.groups()
        kind = tie or kind
        cluster = int(cluster)
        if region not in regions or cluster >= regions[region][0] or kind not in kinds:
            misses.append(f"spare {inst}: no such region, cluster or kind in the plan")
            continue
        if component["master"] != kinds[kind][0]:
            misses.append(f"spare {inst}: cell {component['master']}, plan {kinds[kind][0]}")
        if component["x"] is None:
            misses.append(f"spare {inst}: not placed")
            continue
        spares[(region, cluster)].append((inst, kind))
        counts[(region, kind)] += 1

    for region, (clusters, patterns) in regions.items():
        for kind, (cell, per_cluster) in kinds.items():
            expected = clusters * per_cluster
            if counts[(region, kind)] != expected:
                misses.append(f"region {region}: {counts[(region, kind)]} {kind} spares, plan {expected}")

        own = region_cells(design, patterns, plan["sequential"])
        if not own:
            misses.append(f"region {region}: no own cells match {' '.join(patterns)}")
            continue
        own_centres = [design.centre(inst) for inst in own]
        for cluster in range(clusters):
            tie_name = f"spare_{region}_{cluster}_tie"
            tie_net = design.pins.get(tie_name, {}).get(next(iter(design.macros[kinds["tie"][0]]["outputs"])))
            members = {inst for inst, _ in spares[(region, cluster)]}
            if tie_net is None:
                misses.append(f"cluster {region} {cluster}: tie {tie_name} missing or drives no net")
            else:
                for inst, pin in design.loads(tie_net, tie_name):
                    if inst not in members or pin not in design.macro(inst)["inputs"]:
                        misses.append(f"cluster {region} {cluster}: tie net {tie_net} also reaches {plain(inst)}/{pin}")
            for inst, kind in spares[(region, cluster)]:
                macro = design.macro(inst)
                pins = design.pins.get(inst, {})
                if kind != "tie":
                    for pin in sorted(macro["inputs"]):
                        net = pins.get(pin)
                        if net is None or net != tie_net:
                            misses.append(f"spare {inst}: input {pin} on {net or 'no net'}, not on its tie")
                    for pin in sorted(macro["outputs"]):
                        net = pins.get(pin)
                        if net is not None and design.loads(net, inst):
                            misses.append(f"spare {inst}: output {pin} drives {net}")
                centre = design.centre(inst)
                nearest = min(distance(centre, other) for other in own_centres)
                largest[region] = max(largest[region], nearest)
                if nearest > plan["distance"]:
                    misses.append(f"spare {inst}: {nearest:.1f} um from its region's cells, plan {plan['distance']:g}")

    revision_rows = []
    if plan["revision"]:
        revision_rows = check_revision(design, plan, places_path, misses)
    return misses, counts, largest, revision_rows


def check_revision(design, plan, places_path, misses):
    wrapper, value = plan["revision"]
    places = {}
    if places_path is None:
        misses.append("revision: no table of the floorplan's tie places given")
        return []
    try:
        for line in open(places_path):
            fields = line.split()
            if len(fields) != 4:
                misses.append(f"revision: line not understood in {places_path}: {line.strip()}")
                continue
            places[plain(fields[0])] = (float(fields[1]), float(fields[2]), fields[3])
    except OSError as error:
        misses.append(f"revision: cannot read {places_path}: {error}")
        return []

    by_name = {plain(inst): inst for inst in design.components}
    rows = []
    for bit in range(8):
        loaded = "high" if value >> bit & 1 else "low"
        for level in ("high", "low"):
            name = f"{wrapper}.u_tie_{level}_{bit}"
            inst = by_name.get(name)
            if inst is None:
                misses.append(f"revision: no tie {name}")
                continue
            component = design.components[inst]
            if not component["master"].startswith("TIEHI" if level == "high" else "TIELO"):
                misses.append(f"revision: {name} is {component['master']}")
            if component["status"] != "FIXED":
                misses.append(f"revision: {name} is {component['status']}, not FIXED")
            place = (component["x"] / design.units, component["y"] / design.units, component["orient"]) \
                if component["x"] is not None else None
            if name not in places:
                misses.append(f"revision: {name} has no floorplan place")
            elif place is None or abs(place[0] - places[name][0]) > 1e-3 or \
                    abs(place[1] - places[name][1]) > 1e-3 or place[2] != places[name][2]:
                misses.append(f"revision: {name} at {place}, floorplan {places[name]}")
            output = next(iter(design.macro(inst)["outputs"]))
            net = design.pins.get(inst, {}).get(output)
            loads = design.loads(net, inst) if net else []
            if level == loaded and not loads:
                misses.append(f"revision: bit {bit} ({value:#04x}) should be on {name}, which drives nothing")
            if level != loaded and loads:
                misses.append(f"revision: {name} should be unloaded for {value:#04x}, drives {len(loads)} pins")
            far = 0.0
            for load, _ in loads:
                if load != "PIN" and design.components[load]["x"] is not None and place:
                    far = max(far, distance(design.centre(inst), design.centre(load)))
            if loads and far > plan["distance"]:
                misses.append(f"revision: a load of {name} is {far:.1f} um away, plan {plan['distance']:g}")
            if place:
                rows.append((name, place, len(loads), far))
    return rows


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def report(level, def_path, plan, design, counts, largest, revision_rows, misses):
    spare_total = sum(counts.values())
    own_total = sum(1 for inst, c in design.components.items()
                    if not inst.startswith("spare_") and not design.macro(inst)["block"]
                    and not re.match(r"(FILLER|TAPCELL|DECAP)", c["master"]))
    lines = [f"Spare cells of {level}", "", f"From {def_path}: {spare_total} spare cells beside "
             f"{own_total:,} other standard cells without fill and taps ({100 * spare_total / own_total:.2f}%).", ""]
    rows = []
    for region, clusters, _ in plan["regions"]:
        for kind, cell, per_cluster in plan["kinds"]:
            rows.append((region, kind, cell, counts[(region, kind)], clusters * per_cluster))
    lines += table(("region", "kind", "cell", "count", "plan"), rows)
    lines += ["", "Largest distance from a spare to its region's own cells:", ""]
    lines += table(("region", "um"), [(region, f"{largest[region]:.1f}") for region, _, _ in plan["regions"]])
    if revision_rows:
        lines += ["", "Revision ties:", ""]
        lines += table(("tie", "x (um)", "y (um)", "orient", "loads", "farthest load (um)"),
                       [(name, f"{p[0]:.3f}", f"{p[1]:.3f}", p[2], loads, f"{far:.1f}")
                        for name, p, loads, far in revision_rows])
    lines += ["", "Misses: " + (str(len(misses)) if misses else "none")] + misses
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Spare cells and revision ties of a final DEF against the plan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision-places")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        macros = read_lefs(args.lef)
        check_kinds(plan, macros)
        design = Design(*read_def(args.def_path), macros)
        misses, counts, largest, revision_rows = check(design, plan, args.revision_places)
    except CheckError as error:
        print(f"check_spares {args.level}: FAIL {error}")
        return 1
    text = report(args.level, args.def_path, plan, design, counts, largest, revision_rows, misses)
    with open(args.report, "w") as out:
        out.write(text)
    print(text, end="")
    for miss in misses:
        print(f"check_spares {args.level}: FAIL {miss}")
    print(f"check_spares {args.level}: {'FAIL' if misses else 'PASS'}, "
          f"{sum(counts.values())} spares, {len(misses)} misses, report {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
