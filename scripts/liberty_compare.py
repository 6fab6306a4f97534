import argparse
import sys

# Pins that no path reaches in the functional mode, on either side.
HELD = {
    "scan_en": "held at 0 by the functional mode's case analysis",
}


def fail(message):
    print(f"liberty_check: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        pin, direction, slack, start, end = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack '{slack}' is not a number")
        if pin in pins:
            fail(f"{path}:{number}: {pin} is listed twice")
        pins[pin] = (direction, value, f"{start} to {end}")
    if not pins:
        fail(f"{path} lists no tile pin")
    return pins


def port_of(pin):
    return pin.rsplit("/", 1)[-1].split("[", 1)[0]


parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("flat")
parser.add_argument("--check", required=True, choices=("setup", "hold"))
parser.add_argument("--corner", required=True)
parser.add_argument("--optimism-ps", type=float, required=True)
parser.add_argument("--pessimism-ps", type=float, required=True)
args = parser.parse_args()

abstract = read_table(args.abstract)
flat = read_table(args.flat)

only_abstract = sorted(set(abstract) - set(flat))
only_flat = sorted(set(flat) - set(abstract))
if only_abstract or only_flat:
    fail(f"the two views differ in their tile pins ({len(only_abstract)} only in the abstract, "
         f"{len(only_flat)} only in the flat view, such as {(only_abstract + only_flat)[0]})")

# DIFFERENCES
# A positive difference is a flat slack better than the Liberty's.
missing = []
held = 0
differences = []
for pin in sorted(abstract):
    direction, abstract_slack, abstract_path = abstract[pin]
    flat_direction, flat_slack, flat_path = flat[pin]
    if direction != flat_direction:
        fail(f"{pin} is an {direction} in the abstract and an {flat_direction} in the flat view")
    if abstract_slack is None and flat_slack is None and port_of(pin) in HELD:
        held += 1
        continue
    if abstract_slack is None or flat_slack is None:
        side = "abstract" if abstract_slack is None else "flat view"
        missing.append(f"{pin} (no {args.check} path in the {side})")
        continue
    differences.append((flat_slack - abstract_slack, pin, abstract_slack, flat_slack, flat_path))

for line in missing[:10]:
    print(f"liberty_check: missing {line}")
if missing:
    fail(f"{len(missing)} tile pins have a {args.check} path on one side only")
if not differences:
    fail("no tile pin has a path on both sides")

differences.sort()
worse = differences[0]
better = differences[-1]
print(f"liberty_check {args.corner} {args.check}: {len(differences)} tile pins compared, "
      f"{held} held ({', '.join(f'{port}: {reason}' for port, reason in HELD.items())})")
print(f"liberty_check {args.corner} {args.check}: flat worse than the Liberty by at most "
      f"{max(0.0, -worse[0]):.1f} ps, at {worse[1]} (Liberty {worse[2]:.1f}, flat {worse[3]:.1f}, {worse[4]})")
print(f"liberty_check {args.corner} {args.check}: flat better than the Liberty by at most "
      f"{max(0.0, better[0]):.1f} ps, at {better[1]} (Liberty {better[2]:.1f}, flat {better[3]:.1f}, {better[4]})")

by_port = {}
for difference, pin, _, _, _ in differences:
    low, high = by_port.get(port_of(pin), (difference, difference))
    by_port[port_of(pin)] = (min(low, difference), max(high, difference))
for port, (low, high) in sorted(by_port.items()):
    print(f"liberty_check:   {port:16s} {low:+7.1f} to {high:+7.1f} ps")

over = [entry for entry in differences
        if -entry[0] > args.optimism_ps or entry[0] > args.pessimism_ps]
if over:
    for difference, pin, abstract_slack, flat_slack, _ in over[:10]:
        print(f"liberty_check: over the bound at {pin}: Liberty {abstract_slack:.1f}, flat {flat_slack:.1f}")
    fail(f"{len(over)} tile pins differ by more than {args.optimism_ps:g} ps with the flat view worse, "
         f"or {args.pessimism_ps:g} ps with it better")
print("liberty_check: PASS")
