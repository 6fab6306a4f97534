import argparse
import difflib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flow_dir")
parser.add_argument("other_dir")
parser.add_argument("views", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"compare_tile_views: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# A minimum_period arc is the tile's worst register-to-register path, which
# the swap is meant to spend, so its values are set apart and listed. Every
# other line must match.
def mask_periods(lines, path):
    masked = []
    periods = []
    depth = 0
    pin = None
    timing_depth = None
    period_depth = None
    for number, line in enumerate(lines, 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_depth = depth + 1
        if re.match(r"\s*timing_type\s*:\s*minimum_period\s*;", line):
            if timing_depth is None:
                fail(f"{path}:{number}: minimum_period outside a timing group")
            period_depth = timing_depth
        if period_depth is not None and re.match(r"\s*values\s*\(", line):
            value = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', line)
            if not value:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            periods.append((pin, value.group(1)))
            line = re.sub(r'"[^"]*"', '"MINIMUM_PERIOD"', line)
        masked.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"{path}:{number}: unbalanced braces")
        if timing_depth is not None and depth < timing_depth:
            timing_depth = None
            period_depth = None
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")
    return masked, periods


status = 0
for view in args.views:
    flow_path = f"{args.flow_dir}/{view}"
    other_path = f"{args.other_dir}/{view}"
    flow_lines = read_lines(flow_path)
    other_lines = read_lines(other_path)
    if not flow_lines:
        fail(f"{flow_path} is empty")
    flow_periods = other_periods = []
    if view.endswith(".lib"):
        flow_lines, flow_periods = mask_periods(flow_lines, flow_path)
        other_lines, other_periods = mask_periods(other_lines, other_path)
    if flow_lines != other_lines:
        status = 1
        changed = [line for line in difflib.unified_diff(other_lines, flow_lines, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        print(f"compare_tile_views: {view} differs in {len(changed)} lines")
        for line in changed[:6]:
            print(f"  {line}")
        continue
    periods = sorted({(pin, old, new) for (pin, old), (_, new) in zip(other_periods, flow_periods) if old != new})
    if not periods:
        print(f"compare_tile_views: {view} equal")
    for pin, old, new in periods:
        print(f"compare_tile_views: {view} equal but for minimum_period on {pin}, {old} -> {new} ps")

if status:
    fail(f"views in {args.flow_dir} and {args.other_dir} differ")
print(f"compare_tile_views: {len(args.views)} views agree")
