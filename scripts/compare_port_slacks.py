import argparse
import sys


def fail(message):
    print(f"{args.name}: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        port, direction, check, slack, path = fields
        if slack == "none":
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack '{slack}' is not a number")
        if (port, check) in rows:
            fail(f"{path}:{number}: {port} {check} is listed twice")
        rows[(port, check)] = (direction, value, path)
    if not rows:
        fail(f"{path} lists no port")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="port slacks of the reference view")
parser.add_argument("other", help="port slacks of the view under test")
parser.add_argument("--name", default="port_slacks")
parser.add_argument("--label", required=True)
parser.add_argument("--checks", default="setup,hold")
parser.add_argument("--optimism-ps", type=float, required=True,
                    help="largest slack by which the view under test may read better")
parser.add_argument("--pessimism-ps", type=float, required=True,
                    help="largest slack by which the view under test may read worse")
args = parser.parse_args()

reference = read_table(args.reference)
other = read_table(args.other)
checks = args.checks.split(",")

only_reference = sorted(set(reference) - set(other))
only_other = sorted(set(other) - set(reference))
if only_reference or only_other:
    fail(f"the two tables differ in their ports ({len(only_reference)} only in {args.reference}, "
         f"{len(only_other)} only in {args.other})")

# DIFFERENCES
# A positive difference is a slack of the view under test better than the
# reference's.
failures = []
compared = 0
untimed = 0
worst_better = (0.0, None)
worst_worse = (0.0, None)
for key in sorted(reference):
    port, check = key
    if check not in checks:
        continue
    direction, reference_slack, reference_path = reference[key]
    other_direction, other_slack, other_path = other[key]
    if direction != other_direction:
        fail(f"{port} is an {direction} in one table and an {other_direction} in the other")
    if reference_slack is None and other_slack is None:
        untimed += 1
        continue
    if reference_slack is None or other_slack is None:
        failures.append(f"{port} {check}: a path in one view only "
                        f"({reference_slack} against {other_slack})")
        continue
    compared += 1
    difference = other_slack - reference_slack
    if difference > worst_better[0]:
        worst_better = (difference, key)
    if difference < worst_worse[0]:
        worst_worse = (difference, key)
    if difference > args.optimism_ps or difference < -args.pessimism_ps:
        failures.append(f"{port} {check}: {reference_slack:.2f} against {other_slack:.2f} ps "
                        f"({reference_path}; {other_path})")

if not compared:
    fail("no port check has a path in both views")


def where(entry):
    return f" at {entry[1][0]} {entry[1][1]}" if entry[1] else ""


print(f"{args.name} {args.label}: {compared} port checks compared, {untimed} without a path in either view")
print(f"{args.name} {args.label}: better by at most {worst_better[0]:.2f} ps{where(worst_better)}, "
      f"worse by at most {abs(worst_worse[0]):.2f} ps{where(worst_worse)}")
for failure in failures[:20]:
    print(f"{args.name} {args.label}: over the bound, {failure}")
if failures:
    fail(f"{len(failures)} port checks differ by more than {args.optimism_ps:g} ps better "
         f"or {args.pessimism_ps:g} ps worse")
print(f"{args.name} {args.label}: PASS")
