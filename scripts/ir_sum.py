import json
import re
import sys

# usage: ir_sum.py TOP_REPORT TILE_REPORT [LIMIT_PCT]
# The static drops of the two levels add, because the tile is fed from the
# top's grid. Each rail's drop is read from the sign-off report of each level.
LIMIT_PCT = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
RAILS = ("VDD", "VSS")


def drops(path):
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_sum: FAIL, no drop figures in {path}: {error}")
    found = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        sys.exit(f"ir_sum: FAIL, {path} has no drop for {', '.join(missing)}")
    return found


top = drops(sys.argv[1])
tile = drops(sys.argv[2])
failed = False
for rail in RAILS:
    total = top[rail] + tile[rail]
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"ir_sum: {rail} top {top[rail]:.3f}% + tile {tile[rail]:.3f}% = {total:.3f}% (limit {LIMIT_PCT}%) {verdict}")
print("ir_sum: FAIL" if failed else "ir_sum: PASS")
sys.exit(1 if failed else 0)
