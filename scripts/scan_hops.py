#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

POINT = re.compile(r"^\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
KINDS = ("same leaf", "sibling leaf", "other parent", "port")


def value(text, label, columns=2):
    match = re.search(r"(-?\d+\.\d+)\s+" + r"[-\d.]+\s+" * (columns - 1) + label, text)
    if not match:
        sys.exit(f"scan_hops: no '{label}' in a path")
    return float(match.group(1))


# One hold path: launch and capture clock arrivals, clock to QN, the delay of
# hold cells and of everything else between QN and SI.
def read_path(text):
    endpoint = re.search(r"Endpoint: (\S+)", text).group(1)
    startpoint = text.split()[0]
    launch_part, capture_part = text.split("data arrival time", 1)
    points = [POINT.match(line) for line in launch_part.splitlines()]
    points = [(float(m.group(1)), float(m.group(2)), m.group(3)) for m in points if m]
    capture = [POINT.match(line) for line in capture_part.splitlines()]
    capture = [float(m.group(2)) for m in capture if m]
    external = re.search(r"[-\d.]+\s+([-\d.]+)\s+[v^]\s+input external delay", launch_part)
    if external:
        launch = float(external.group(1))
        clock_to_qn = 0.0
        data = points[[index for index, point in enumerate(points) if point[2].endswith("/CLK")][-1] + 1:]
    else:
        clock_pin = [index for index, point in enumerate(points)
                     if point[2] == startpoint + "/CLK"][0]
        launch = points[clock_pin][1]
        clock_to_qn = points[clock_pin + 1][0]
        data = points[clock_pin + 2:]
    hold_cells = sum(delay for delay, _, pin in data if pin.startswith("hold"))
    return endpoint.replace("\\", ""), dict(
        slack=value(text, "slack", 1), crpr=value(text, "clock reconvergence pessimism"),
        hold_time=value(text, "library hold time"), uncertainty=value(text, "clock uncertainty"),
        skew=capture[-1] - launch + value(text, "clock reconvergence pessimism"),
        clock_to_qn=clock_to_qn, hold_delay=hold_cells,
        other=sum(delay for delay, _, _ in data) - hold_cells, port=bool(external))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hops", help="table written by scan_hops.tcl")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair (ps)")
    args = parser.parse_args()

    hops = {}
    for line in open(args.hops):
        name, source, capture_leaf, capture_parent, launch_leaf, launch_parent, _, _, cells = \
            line.rstrip("\n").split("\t")
        hold = sum(1 for cell in cells.split(",") if cell.startswith("hold"))
        if source.startswith("port:"):
            kind = "port"
        elif capture_leaf == launch_leaf:
            kind = "same leaf"
        elif capture_parent == launch_parent:
            kind = "sibling leaf"
        else:
            kind = "other parent"
        hops[name.replace("\\", "")] = dict(kind=kind, hold_cells=hold)
    paths = open(args.hops + ".rpt").read().split("Startpoint:")[1:]
    if len(paths) != len(hops):
        sys.exit(f"scan_hops: {len(paths)} paths for {len(hops)} hops")
    for text in paths:
        endpoint, figures = read_path(text)
        if endpoint not in hops:
            sys.exit(f"scan_hops: path to {endpoint}, which is no hop")
        hops[endpoint].update(figures)

    groups = defaultdict(list)
    for hop in hops.values():
        groups[hop["kind"]].append(hop)
    print(f"{'hop':14} {'hops':>5} {'held':>5} {'cells':>5} {'skew':>6} {'clk-QN':>6} "
          f"{'SI hold':>7} {'worst':>6} {'bare':>6}")
    for kind in KINDS:
        group = groups.get(kind, [])
        if not group:
            continue
        mean = lambda key: statistics.mean(hop[key] for hop in group)
        print(f"{kind:14} {len(group):5d} {sum(1 for hop in group if hop['hold_cells']):5d} "
              f"{sum(hop['hold_cells'] for hop in group):5d} {mean('skew'):6.1f} {mean('clock_to_qn'):6.1f} "
              f"{mean('hold_time'):7.1f} {min(hop['slack'] for hop in group):6.1f} "
              f"{min(hop['slack'] - hop['hold_delay'] for hop in group):6.1f}")
    held = [hop for hop in hops.values() if hop["hold_cells"] and not hop["port"]]
    if held:
        span = lambda key: (f"{statistics.mean(hop[key] for hop in held):.1f} "
                            f"({min(hop[key] for hop in held):.1f} to {max(hop[key] for hop in held):.1f})")
        print(f"flop hops with hold cells: {len(held)}, skew {span('skew')}, clock to QN "
              f"{span('clock_to_qn')}, SI hold {span('hold_time')}, wire and repeaters {span('other')}, "
              f"hold cells {span('hold_delay')} ps")
        below = sum(1 for hop in held if hop["slack"] - hop["hold_delay"] < 0)
        print(f"without their hold cells: {below} below 0, {len(held) - below} from 0 to the "
              f"{args.margin:g} ps margin")
        short = sum(1 for hop in held
                    if hop["clock_to_qn"] + hop["other"] - hop["hold_time"] - hop["uncertainty"] < args.margin)
        print(f"would need hold cells at zero skew: {short}")


if __name__ == "__main__":
    main()
