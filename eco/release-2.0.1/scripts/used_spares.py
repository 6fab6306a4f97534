import re

USED_LINE = re.compile(r"^spare (spare_\S+) (\S+)((?: [A-Za-z_][A-Za-z0-9_]*=\S+)+)$")
COUNT_LINE = re.compile(r"^spares used: (\d+)$")


class UsedListError(Exception):
    pass


# The connections report of the ECO stage. Each spare that the change wires
# has a line "spare NAME MASTER PIN=NET ...", and a line "spares used: N"
# closes the list. Other lines are left to the stage's own readers.
def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise UsedListError(f"cannot read the list of used spares {path}: {error}")
    used = {}
    stated = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        first = text.split(" ", 1)[0]
        if first == "spare":
            match = USED_LINE.match(text)
            if not match:
                raise UsedListError(f"{path}:{number}: spare line not understood: {text}")
            name, master, connections = match.groups()
            if name in used:
                raise UsedListError(f"{path}:{number}: spare {name} listed twice")
            pins = {}
            for connection in connections.split():
                pin, net = connection.split("=", 1)
                if pin in pins:
                    raise UsedListError(f"{path}:{number}: pin {pin} of {name} listed twice")
                pins[pin] = net
            used[name] = (master, pins)
        elif first == "spares":
            match = COUNT_LINE.match(text)
            if not match or stated is not None:
                raise UsedListError(f"{path}:{number}: count line not understood: {text}")
            stated = int(match.group(1))
    if stated is None:
        raise UsedListError(f"{path}: no 'spares used:' line, so the list may be cut short")
    if stated != len(used):
        raise UsedListError(f"{path}: {len(used)} spare lines, the count line says {stated}")
    return used
