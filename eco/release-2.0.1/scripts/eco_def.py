#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# DEF FILES OF A METAL-ONLY ECO
#   hold     the patched DEF with every net but the changed ones moved into
#            SPECIALNETS, wires and vias as they are, for the routing session
#   splice   the patched DEF with the changed nets' wiring from the routed
#            session put in place of their empty entries
#   compare  shapes of two DEFs layer by layer, and the nets that differ
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)")


def fail(text):
    sys.exit(f"eco_def: {text}")


def sections(path):
    """Head, NETS entries (name -> text) in order, and tail of a DEF."""
    head, tail, entries = [], [], collections.OrderedDict()
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    if current is not None:
                        fail(f"{path}: net {current[0]} has no end")
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    match = re.match(r"\s+- (\S+)", line)
                    if not match:
                        fail(f"{path}: unparsed line in NETS: {line.strip()}")
                    current = [match.group(1), [line]]
                else:
                    current[1].append(line)
                if line.rstrip().endswith(";"):
                    name, lines = current
                    if name in entries:
                        fail(f"{path}: net {name} appears twice")
                    entries[name] = "".join(lines)
                    current = None
                continue
            part.append(line)
    if part is not tail:
        fail(f"{path}: no complete NETS section")
    return head, entries, tail


def split_entry(text):
    """Connections and properties of a NETS entry, and its routing statements."""
    body = text.strip()
    if not body.endswith(";"):
        fail(f"entry without end: {body[:80]}")
    body = body[:-1]
    match = re.search(r"\+ ROUTED\b", body)
    if not match:
        return body, []
    head = body[:match.start()]
    routing = body[match.end():]
    rest = ""
    extra = re.search(r"\s\+ (?!ROUTED)[A-Z]+", routing)
    if extra:
        routing, rest = routing[:extra.start()], routing[extra.start():]
    statements = [part.split() for part in re.split(r"\bNEW\b", routing) if part.strip()]
    return head + rest, statements


def parse_statement(tokens):
    """Layer, points (x, y, extension or None), via and patch of one routing statement."""
    layer = tokens[0]
    if layer not in WIDTH:
        fail(f"unknown layer in {' '.join(tokens)}")
    text = " ".join(tokens[1:])
    text = re.sub(r"^TAPER\s+", "", text)
    if re.search(r"\b(MASK|TAPERRULE|STYLE|VIRTUAL)\b", text):
        fail(f"unsupported routing keyword in {' '.join(tokens)}")
    patch = None
    match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        patch = tuple(int(value) for value in match.groups())
        text = text[:match.start()] + text[match.end():]
    points = []
    last = None
    for x, y, ext in POINT.findall(text):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append((x, y, int(ext) if ext else None))
    remainder = POINT.sub("", text).split()
    via = None
    if remainder:
        if len(remainder) != 1:
            fail(f"unparsed routing statement: {' '.join(tokens)}")
        via = remainder[0]
    if not points or len(points) > 2:
        fail(f"unparsed routing statement: {' '.join(tokens)}")
    return layer, points, via, patch


# HOLD
def hold(args):
    changed = set(read_list(args.nets))
    head, entries, tail = sections(args.patched)
    missing = changed - set(entries)
    if missing:
        fail(f"changed nets not in the patched DEF: {sorted(missing)[:5]}")
    special = []
    for name, text in entries.items():
        if name in changed:
            continue
        connections, statements = split_entry(text)
        if re.search(r"\+ USE (POWER|GROUND)", connections):
            fail(f"supply net {name} in NETS")
        paths = []
        rects = []
        for tokens in statements:
            layer, points, via, patch = parse_statement(tokens)
            half = WIDTH[layer] // 2
            shown = []
            for x, y, ext in points:
                shown.append(f"( {x} {y} {half if ext is None else ext} )")
            width = WIDTH[layer] if len(points) == 2 else 0
            if len(points) == 2 or via:
                paths.append(f"{layer} {width} {' '.join(shown)}{' ' + via if via else ''}")
            if patch:
                x, y = points[-1][0], points[-1][1]
                rects.append(f"+ RECT {layer} ( {x + patch[0]} {y + patch[1]} ) ( {x + patch[2]} {y + patch[3]} )")
        # Special nets take no non-default rule: the held wires keep their
        # places, and only their default spacing is seen by the router.
        text = "    " + re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections.strip())
        if paths:
            text += "\n      + ROUTED " + "\n      NEW ".join(paths)
        if rects:
            text += "\n      " + "\n      ".join(rects)
        special.append(text + " ;\n")
    with open(args.out, "w") as out:
        for line in head:
            if line.startswith("NETS "):
                continue
            if line.startswith("SPECIALNETS "):
                count = int(line.split()[1])
                out.write(f"SPECIALNETS {count + len(special)} ;\n")
                continue
            if line.startswith("END SPECIALNETS"):
                out.writelines(special)
            out.write(line)
        out.write(f"NETS {len(changed)} ;\n")
        for name in entries:
            if name in changed:
                connections, _ = split_entry(entries[name])
                out.write("    " + connections.strip() + " ;\n")
        out.writelines(tail)
    print(f"eco_def hold: {len(special)} nets held as special wires, {len(changed)} to route")


# SPLICE
def splice(args):
    changed = read_list(args.nets)
    head, entries, tail = sections(args.patched)
    _, routed, _ = sections(args.routed)
    for name in changed:
        if name not in routed:
            fail(f"net {name} missing from the routed DEF")
        if name not in entries:
            fail(f"net {name} missing from the patched DEF")
        old_pins = pins_of(entries[name])
        new_pins = pins_of(routed[name])
        if old_pins != new_pins:
            fail(f"net {name}: connections differ between the patched and the routed DEF")
        entries[name] = routed[name]
    with open(args.out, "w") as out:
        out.writelines(head)
        out.writelines(entries.values())
        out.writelines(tail)
    print(f"eco_def splice: {len(changed)} nets spliced")


def pins_of(text):
    connections, _ = split_entry(text)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))


# COMPARE
def shapes_of(statements):
    found = collections.Counter()
    for tokens in statements:
        layer, points, via, patch = parse_statement(tokens)
        if len(points) == 2:
            found[(layer, "wire", points[0][:2], points[1][:2], points[0][2], points[1][2])] += 1
        if via:
            found[(via_layer(via, layer), "via", via, points[-1][:2])] += 1
        if patch:
            found[(layer, "patch", points[-1][:2], patch)] += 1
    return found


def via_layer(via, layer):
    """Cut layer of a via, from its name (VIA12, via5_6_...) or from the layer below it."""
    match = re.match(r"(?i)via(\d)_?(\d)", via)
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    return f"V{layer[1:]}"


def compare(args):
    _, before, _ = sections(args.before)
    _, after, _ = sections(args.after)
    layer_changes = collections.Counter()
    changed_nets = collections.defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old == new:
            continue
        old_shapes = shapes_of(split_entry(old)[1]) if old else collections.Counter()
        new_shapes = shapes_of(split_entry(new)[1]) if new else collections.Counter()
        difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        connections = (pins_of(old) if old else None) != (pins_of(new) if new else None)
        for shape, count in difference.items():
            layer_changes[shape[0]] += count
            changed_nets[name].add(shape[0])
        if connections:
            changed_nets[name].add("connections")
    special = special_differences(args.before, args.after)
    with open(args.report, "w") as out:
        out.write(f"nets compared: {len(set(before) | set(after))}\n")
        out.write(f"nets added: {len(set(after) - set(before))}, removed: {len(set(before) - set(after))}\n")
        out.write(f"nets whose connections or wires changed: {len(changed_nets)}\n")
        for layer in sorted(layer_changes, key=layer_order):
            out.write(f"layer {layer}: {layer_changes[layer]} shapes added or removed\n")
        frozen = [layer for layer in layer_changes if layer in args.frozen]
        out.write(f"special nets: {special}\n")
        out.write(f"frozen layers ({' '.join(args.frozen)}): "
                  f"{'unchanged' if not frozen and special == 'unchanged' else 'CHANGED ' + ' '.join(sorted(frozen))}\n")
        for name in sorted(changed_nets):
            out.write(f"net {name}: {' '.join(sorted(changed_nets[name], key=layer_order))}\n")
    with open(args.report) as handle:
        sys.stdout.write("".join(line for line in handle if not line.startswith("net ")))
    if frozen or special != "unchanged":
        sys.exit(1)


def special_differences(before, after):
    def block(path):
        lines = []
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("SPECIALNETS"):
                    inside = True
                if inside:
                    lines.append(line)
                if line.startswith("END SPECIALNETS"):
                    break
        return lines
    return "unchanged" if block(before) == block(after) else "CHANGED"


def layer_order(name):
    match = re.match(r"([MV])(\d)", name)
    if not match:
        return (99, name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "V" else 0), name)


def read_list(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("patched")
command.add_argument("nets")
command.add_argument("out")
command.set_defaults(run=hold)
command = commands.add_parser("splice")
command.add_argument("patched")
command.add_argument("routed")
command.add_argument("nets")
command.add_argument("out")
command.set_defaults(run=splice)
command = commands.add_parser("compare")
command.add_argument("before")
command.add_argument("after")
command.add_argument("report")
command.add_argument("--frozen", nargs="+", default=["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"])
command.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
