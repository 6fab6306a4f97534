#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass

WINDOW_CYCLES = 8
HELD_EDGES = (0, 5, 6, 7)
RESULT_DELAY = 10                                   # read edge to SRAM capture, row group 0
LATENCY_BOUND = 14
ROWS = 8
VECTORS = 12
SRAM_WORDS = 64

SRAMS = ("gram", "iterate", "product", "matched", "output")
STORES = ("store_a", "store_b")
SLOT_NAMES = "AB"

# Accesses per pair of the users that take the edges the compute schedule leaves free.
OTHER_USERS = {
    "gram": ("ingress writes", 2 * ROWS),
    "iterate": ("seed writes", 2 * ROWS),
    "matched": ("ingress writes", 2 * VECTORS),
    "output": ("egress reads", 2 * VECTORS),
}

FAULTS = {
    "apply_from_iterate": "apply passes stream X3^T from the iterate SRAM",
    "x3_store_early": "X3 rows are written into the store one pass earlier",
    "shared_store": "both slots share one row store",
    "serial_slots": "slot A runs its whole RB before slot B",
}


def row_groups(tiles):
    if tiles not in (12, 16):
        raise ValueError(f"NUM_TILES {tiles} is not supported")
    return tiles // 4


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# PASS SEQUENCE

@dataclass(frozen=True)
class Pass:
    pair: int
    slot: int
    kind: str            # "P", "X" or "apply"
    step: int            # k of P(k), k + 1 of X(k+1), 3 for apply
    index: int           # pass h of the product
    valid: bool = True

    @property
    def name(self):
        label = "apply" if self.kind == "apply" else f"{self.kind}{self.step}"
        return f"{SLOT_NAMES[self.slot]}.{label}.{self.index}"


def pair_order(fault=None):
    products = []
    if fault == "serial_slots":
        for slot in (0, 1):
            for k in range(3):
                products += [(slot, "P", k), (slot, "X", k + 1)]
            products.append((slot, "apply", 3))
        return products
    for k in range(3):
        products += [(0, "P", k), (1, "P", k), (0, "X", k + 1), (1, "X", k + 1)]
    products += [(0, "apply", 3), (1, "apply", 3)]
    return products


def pair_windows(groups, fault=None):
    """(slot, kind, step, h) for every window of one pair."""
    windows = []
    for slot, kind, step in pair_order(fault):
        count = ceil_div(VECTORS if kind == "apply" else ROWS, groups)
        windows += [(slot, kind, step, index) for index in range(count)]
    return windows


@dataclass
class Timeline:
    tiles: int
    groups: int
    windows: list        # Pass or None (idle window)
    spans: dict          # pair -> (first window, last window)
    origin: int          # window at edge 0, the first of the middle pair

    def start(self, window):
        return (window - self.origin) * WINDOW_CYCLES


def build_timeline(tiles, pairs=3, gap=0, idle_slots=(), fault=None, lead=2, tail=3):
    """Back-to-back pairs, or pairs with `gap` idle windows between them."""
    groups = row_groups(tiles)
    windows = [None] * lead
    spans = {}
    for pair in range(pairs):
        if pair:
            windows += [None] * gap
        first = len(windows)
        for slot, kind, step, index in pair_windows(groups, fault):
            valid = (pair, slot) not in idle_slots
            windows.append(Pass(pair, slot, kind, step, index, valid))
        spans[pair] = (first, len(windows) - 1)
    windows += [None] * tail
    return Timeline(tiles, groups, windows, spans, spans[pairs // 2][0])


# ACCESSES

@dataclass(frozen=True)
class Access:
    edge: int
    memory: str
    write: bool
    address: int
    value: tuple         # (name, pair, slot, row)
    purpose: str
    source: object = None
    group: int = -1      # row group of a result write
    virtual: bool = False


def buffer(pair, slot):
    return 2 * (pair % 2) + slot


def pass_rows(step, groups):
    limit = VECTORS if step.kind == "apply" else ROWS
    return [(group, step.index * groups + group) for group in range(groups)
            if step.index * groups + group < limit]


def build_accesses(timeline, fault=None):
    groups = timeline.groups
    accesses = []
    for window, step in enumerate(timeline.windows):
        if step is None or not step.valid:
            continue
        start = timeline.start(window)
        pair, slot = step.pair, step.slot
        base = buffer(pair, slot)
        store = STORES[0 if fault == "shared_store" else slot]
        rows = pass_rows(step, groups)

        def value(name, row):
            return (name, pair, slot, row)

        # held-row reads, one window ahead
        for group, row in rows:
            edge = start - WINDOW_CYCLES + HELD_EDGES[group]
            if step.kind == "P":
                operand = value(f"X{step.step}", row)
                accesses.append(Access(edge, "iterate", False, 8 * base + row, operand, "held", step))
                accesses.append(Access(edge + 1, store, True, row, operand, "capture", step))
            elif step.kind == "X":
                operand = value(f"Q{step.step - 1}", row)
                accesses.append(Access(edge, "product", False, 8 * slot + row, operand, "held", step))
            else:
                accesses.append(Access(edge, "matched", False, 16 * base + row, value("Y", row), "held", step))

        # stream reads
        for beat in range(ROWS):
            edge = start + beat
            if step.kind == "P":
                accesses.append(Access(edge, "gram", False, 8 * base + beat, value("G", beat), "stream", step))
            elif step.kind == "X":
                operand = value(f"X{step.step - 1}", beat)
                accesses.append(Access(edge, store, False, beat, operand, "stream", step))
            elif fault == "apply_from_iterate":
                accesses.append(Access(edge, "iterate", False, 8 * base + beat, value("X3", beat), "stream", step))
            else:
                accesses.append(Access(edge, store, False, beat, value("X3", beat), "stream", step))

        # result writes, two windows later
        for group, row in rows:
            edge = start + 2 * WINDOW_CYCLES + 1 + group
            if step.kind == "P":
                result = value(f"Q{step.step}", row)
                accesses.append(Access(edge, "product", True, 8 * slot + row, result, "result", step, group))
            elif step.kind == "X":
                result = value(f"X{step.step}", row)
                accesses.append(Access(edge, "iterate", True, 8 * base + row, result, "result", step, group))
                if step.step == 3:
                    store_edge = edge - WINDOW_CYCLES if fault == "x3_store_early" else edge
                    accesses.append(Access(store_edge, store, True, row, result, "result", step, group))
            else:
                accesses.append(Access(edge, "output", True, 16 * base + row, value("S", row), "result", step, group))

    accesses.extend(input_loads(timeline))
    accesses.sort(key=lambda access: (access.edge, access.memory, access.write))
    return accesses


def input_loads(timeline):
    """Ingress and seed writes, placed where the buffer's region becomes free.

    They take no edge here because their edges depend on traffic. The free
    edges left for them are counted per pair instead.
    """
    idle = {(step.pair, step.slot) for step in timeline.windows if step is not None and not step.valid}
    loads = []
    for pair in timeline.spans:
        previous = timeline.spans.get(pair - 2)
        edge = timeline.start(previous[1] + 1) if previous else -10000
        for slot in (0, 1):
            if (pair, slot) in idle:
                continue
            base = buffer(pair, slot)
            for row in range(ROWS):
                loads.append(Access(edge, "gram", True, 8 * base + row, ("G", pair, slot, row), "ingress", virtual=True))
                loads.append(Access(edge, "iterate", True, 8 * base + row, ("X0", pair, slot, row), "seed", virtual=True))
            for row in range(VECTORS):
                loads.append(Access(edge, "matched", True, 16 * base + row, ("Y", pair, slot, row), "ingress", virtual=True))
    return loads


# CHECKS

def check_ports(accesses):
    """(a) one access per SRAM edge, one read and one write per store edge."""
    errors = []
    sram_use = defaultdict(list)
    store_use = defaultdict(list)
    for access in accesses:
        if access.virtual:
            continue
        if access.memory in SRAMS:
            if not 0 <= access.address < SRAM_WORDS:
                errors.append(f"(a) {access.memory} address {access.address} out of range")
            sram_use[(access.memory, access.edge)].append(access)
        else:
            store_use[(access.memory, access.edge, access.write)].append(access)
    for (memory, edge), users in sorted(sram_use.items()):
        if len(users) > 1:
            errors.append(f"(a) {memory} has {len(users)} accesses at edge {edge}: "
                          + ", ".join(describe(user) for user in users))
    for (memory, edge, write), users in sorted(store_use.items()):
        if len(users) > 1:
            kind = "writes" if write else "reads"
            errors.append(f"(a) {memory} has {len(users)} {kind} at edge {edge}: "
                          + ", ".join(describe(user) for user in users))
    return errors


def check_dataflow(accesses):
    """(b) nothing overwritten before its last read, (c) nothing read before it is written.

    A read and a write at one edge give the read the old value.
    """
    errors = []
    history = defaultdict(list)
    for access in accesses:
        if access.write:
            history[(access.memory, access.address)].append((access.edge, access.value))

    # The result would depend on how the store resolves a read during a write.
    store_writes = {(access.memory, access.address, access.edge) for access in accesses
                    if access.write and access.memory in STORES}
    for access in accesses:
        if not access.write and (access.memory, access.address, access.edge) in store_writes:
            errors.append(f"(b) {access.memory} row {access.address} is written at edge {access.edge}, "
                          f"where {describe(access)} reads it")

    for access in accesses:
        if access.write:
            continue
        earlier = [(edge, value) for edge, value in history[(access.memory, access.address)] if edge < access.edge]
        held = earlier[-1][1] if earlier else None
        if held == access.value:
            continue
        where = f"{access.memory} {'row' if access.memory in STORES else 'word'} {access.address}"
        if any(value == access.value for _, value in earlier):
            errors.append(f"(b) {where} is overwritten with {label(held)} before {describe(access)} at edge {access.edge}")
        else:
            errors.append(f"(c) {where} holds {label(held)} when {describe(access)} reads it at edge {access.edge}")
    return errors


def check_latency(accesses, groups):
    """(d) every row group is written at E + 10 + g, and the pass latency is within the bound."""
    errors = []
    last_read = {}
    writes = defaultdict(list)
    for access in accesses:
        if access.source is None:
            continue
        if access.purpose == "stream" and access.value[3] == ROWS - 1:
            last_read[access.source] = access.edge
        elif access.purpose == "result":
            writes[access.source].append(access)
    latencies = set()
    for step, edge in last_read.items():
        results = writes.get(step, [])
        for access in results:
            if access.edge != edge + RESULT_DELAY + access.group:
                errors.append(f"(d) {describe(access)} at edge {access.edge}, "
                              f"expected {edge + RESULT_DELAY + access.group}")
        if not results:
            continue
        latency = max(access.edge for access in results) - edge
        latencies.add(latency)
        full = len(results) == groups or (step.kind == "X" and step.step == 3 and len(results) == 2 * groups)
        if full and latency != RESULT_DELAY + groups - 1:
            errors.append(f"(d) pass {step.name} latency {latency}, expected {RESULT_DELAY + groups - 1}")
        if latency > LATENCY_BOUND:
            errors.append(f"(d) pass {step.name} latency {latency} exceeds {LATENCY_BOUND}")
    return errors, latencies


@dataclass
class Report:
    timeline: Timeline
    accesses: list
    errors: list
    latency: int
    windows_per_pair: int
    usage: dict          # SRAM -> (reads, writes, free edges, longest busy run) in one pair


def analyse(tiles, fault=None, gap=0, idle_slots=(), pairs=3):
    timeline = build_timeline(tiles, pairs=pairs, gap=gap, idle_slots=idle_slots, fault=fault)
    accesses = build_accesses(timeline, fault)
    errors = check_ports(accesses) + check_dataflow(accesses)
    latency_errors, latencies = check_latency(accesses, timeline.groups)
    errors += latency_errors

    # free edges of the middle pair for the other users
    middle = pairs // 2
    first, last = timeline.spans[middle]
    begin, end = timeline.start(first), timeline.start(last + 1)
    usage = {}
    for memory in SRAMS:
        used = [access for access in accesses
                if access.memory == memory and not access.virtual and begin <= access.edge < end]
        reads = sum(not access.write for access in used)
        writes = sum(access.write for access in used)
        busy = {access.edge for access in used}
        free = (end - begin) - len(busy)
        longest = run = 0
        for edge in range(begin, end):
            run = run + 1 if edge in busy else 0
            longest = max(longest, run)
        usage[memory] = (reads, writes, free, longest)
        if memory in OTHER_USERS and not idle_slots and free < OTHER_USERS[memory][1]:
            errors.append(f"(a) {memory} leaves {free} free edges per pair, "
                          f"{OTHER_USERS[memory][0]} need {OTHER_USERS[memory][1]}")
    return Report(timeline, accesses, errors, max(latencies) if latencies else 0,
                  last - first + 1, usage)


# TABLE

def label(value):
    if value is None:
        return "nothing"
    name, pair, slot, row = value
    return f"{name}.{SLOT_NAMES[slot]}{row}"


def describe(access):
    kind = "write" if access.write else "read"
    source = access.source.name if access.source is not None else access.purpose
    return f"{source} {access.purpose} {kind} of {label(access.value)}"


def cell(access, middle):
    mark = {middle - 1: "-", middle + 1: "+"}.get(access.value[1], "")
    return f"{'w' if access.write else 'r'}{access.address:02d} {label(access.value)}{mark}"


def table_lines(report):
    timeline = report.timeline
    middle = len(timeline.spans) // 2
    first, last = timeline.spans[middle]
    columns = SRAMS + STORES
    by_edge = defaultdict(lambda: defaultdict(list))
    for access in report.accesses:
        if not access.virtual:
            by_edge[access.edge][access.memory].append(access)

    lines = [f"{'win':>4} {'rel':>3} {'edge':>5}  {'pass':<12}" + "".join(f"{name:<13}" for name in columns)]
    for window in range(first - 1, last + 3):
        step = timeline.windows[window]
        for relative in range(WINDOW_CYCLES):
            edge = timeline.start(window) + relative
            name = ""
            if relative == 0:
                if step is None:
                    name = "idle"
                else:
                    mark = {middle - 1: "-", middle + 1: "+"}.get(step.pair, "")
                    name = step.name + mark if step.valid else f"{SLOT_NAMES[step.slot]}.idle"
            cells = []
            for memory in columns:
                entries = by_edge[edge][memory]
                cells.append("/".join(cell(access, middle) for access in entries))
            lines.append(f"{window - first:>4} {relative:>3} {edge:>5}  {name:<12}"
                         + "".join(f"{text:<13}" for text in cells).rstrip())
    return lines


def summary_lines(report):
    groups = report.timeline.groups
    lines = [
        f"NUM_TILES {report.timeline.tiles}, row groups {groups}",
        f"windows per pair {report.windows_per_pair}, "
        f"cycles per RB {report.windows_per_pair * WINDOW_CYCLES // 2}",
        f"pass latency {report.latency} edges (bound {LATENCY_BOUND})",
        "SRAM use in one pair (reads, writes, free edges, longest busy run):",
    ]
    for memory in SRAMS:
        reads, writes, free, longest = report.usage[memory]
        other = OTHER_USERS.get(memory)
        need = f", {other[0]} need {other[1]}" if other else ""
        lines.append(f"  {memory:<8} {reads:4d} {writes:4d} {free:4d} {longest:4d}{need}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle table of one pair and its checks.")
    parser.add_argument("--tiles", type=int, default=16, choices=(12, 16))
    parser.add_argument("--table", action="store_true", help="print every access of the middle pair")
    parser.add_argument("--gap", type=int, default=0, help="idle windows between pairs")
    parser.add_argument("--idle-b", action="store_true", help="run the middle pair with slot B idle")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant a known fault")
    args = parser.parse_args(argv)

    idle = {(1, 1)} if args.idle_b else set()
    report = analyse(args.tiles, fault=args.fault, gap=args.gap, idle_slots=idle)
    if args.table:
        print("\n".join(table_lines(report)))
        print()
    print("\n".join(summary_lines(report)))
    if args.fault:
        print(f"planted fault: {FAULTS[args.fault]}")
    for error in report.errors:
        print(f"ERROR {error}")
    print("schedule FAIL" if report.errors else "schedule PASS")
    return 1 if report.errors else 0


if __name__ == "__main__":
    sys.exit(main())
