import re
import sys

# Setup arcs move earlier by the delay, hold and clock-to-output arcs later,
# and the clock tree paths take it as their value.
SHIFTS = {
    "setup_rising": ("rise_constraint", "fall_constraint", -1),
    "hold_rising": ("rise_constraint", "fall_constraint", 1),
    "rising_edge": ("cell_rise", "cell_fall", 1),
    "min_clock_tree_path": ("cell_rise", "cell_fall", 0),
    "max_clock_tree_path": ("cell_rise", "cell_fall", 0),
}

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def tree_delay(text):
    match = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\(\"([^\"]+)\"", text)
    return max(float(value) for value in match.group(1).split(",")) if match else 0.0


def shifted(text, insertion):
    lines = text.split("\n")
    timing_type = None
    table = None
    depth = 0
    timing_depth = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("timing()"):
            timing_depth = depth
            timing_type = None
        match = re.match(r"timing_type : (\w+);", stripped)
        if match and timing_depth is not None:
            timing_type = match.group(1)
        match = re.match(r"(\w+)\(", stripped)
        if match and timing_type in SHIFTS and match.group(1) in SHIFTS[timing_type][:2]:
            table = SHIFTS[timing_type][2]
        if table is not None and '"' in line:
            if table == 0:
                line = NUMBER.sub(lambda m: f"{insertion:g}", line)
            else:
                head, _, tail = line.partition('"')
                body, _, rest = tail.rpartition('"')
                body = NUMBER.sub(lambda m: f"{float(m.group(0)) + table * insertion:.2f}", body)
                line = f'{head}"{body}"{rest}'
            lines[index] = line
        depth += line.count("{") - line.count("}")
        if "}" in line:
            table = None
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
                timing_type = None
    return "\n".join(lines)


def main():
    source, target, insertion = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        text = handle.read()

    # A view written from a tile with its own tree already carries the delay.
    if tree_delay(text) == 0.0:
        text = shifted(text, insertion)
        print(f"{target}: provisional tile insertion delay of {insertion:g} ps")
    else:
        print(f"{target}: tile insertion delay of {tree_delay(text):g} ps from the view")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
