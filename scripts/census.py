import argparse
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

from cell_split import def_components, kind_of, netlist_instances

# ORIGINS
# Each layout step names the cells that it adds. The name says which step,
# not which limit the buffer met, so a repair_design buffer stands for the
# union of slew, capacitance, fanout and wire length.
ORIGIN_PREFIXES = [
    ("clkbuf_", "clock tree"), ("clkload", "clock tree"),
    ("input", "port buffers"), ("output", "port buffers"),
    ("load_slew", "slew"), ("max_cap", "capacitance"), ("max_length", "wire length"), ("fanout", "fanout"),
    ("hold", "hold"),
    ("rebuffer", "setup repair"), ("split", "setup repair"), ("clone", "setup repair"),
    ("remap", "setup repair, logic rebuilt"),
    ("scan_en_", "scan enable spine"),
]
ORIGINS = ["clock tree", "SRAM clock buffers", "tie", "port buffers", "scan enable spine", "placement buffering", "slew", "capacitance", "fanout",
           "wire length", "setup repair", "setup repair, logic rebuilt", "hold"]
ELECTRICAL = {"placement buffering", "slew", "capacitance", "fanout", "wire length"}

# Layout log figures against the cells left in the final database. Cells can
# be removed by a later repair, so the final count may fall short of the log,
# but never exceed it. The clock tree is never touched after it is built.
LOG_FIGURES = [
    (("clock tree",), r"CTS-0018\]\s+Created (\d+) clock buffers", "equal"),
    (("tie",), r"RSZ-0042\] Inserted (\d+) tie", "at most"),
    (("port buffers",), r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers", "at most"),
    (("slew", "capacitance", "fanout", "wire length"), r"RSZ-0038\] Inserted (\d+) buffers", "at most"),
    (("setup repair",), r"RSZ-0040\] Inserted (\d+) buffers", "at most"),
    (("setup repair, logic rebuilt",), r"RSZ-9903\] Rebuilt (\d+) cones", "shown"),
    (("hold",), r"RSZ-0032\] Inserted (\d+) hold buffers", "at most"),
    (("placement buffering",), r"GPL-0107\] Timing-driven: repair_design delta area: ([0-9.]+) um", "shown"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TEST_AND_RESET = re.compile(r"(port (scan_en|test_mode|\w*rst_n)$|u_reset_)")
VT_CLASSES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]


def fail(message):
    print(f"census: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return Path(path)


# NOTES
ORIGIN_NOTES = """\
Each origin is recognised by the name that its step gives a new cell:
``clkbuf_`` for the clock tree, ``input`` and ``output`` for the port
buffers, ``load_slew``, ``max_cap``, ``max_length`` and ``fanout`` for
repair_design, ``rebuffer``, ``split`` and ``clone`` for setup repair,
``remap`` for the logic that setup repair rebuilt, ``hold`` for hold
repair, ``scan_en_`` for the top's repeater spine of the tiles' scan
enable, and ``u_sram_*_u_macro_clkbuf`` for the buffer that the script after
the top's tree gives each SRAM clock pin. A tie cell whose name is not in the synthesized netlist was added by
the tie repair of the floorplan. A ``rebuffer`` cell that is already in the
placed DEF was added by the repair_design of timing-driven placement, and
counts for the union of slew, capacitance, fanout and wire length. The
repair_design names tell which of its branches inserted a buffer, not which
limit the net broke, so only their sum is checked against the log
(RSZ-0038). Function cells are named as in the synthesized netlist, resized
or not. Spares (``spare_``) and revision ties (``u_revision.u_tie_``) stay
apart, and fill, tap and decap cells are left out. A cell that no rule
classifies stops the census.
"""

GROUP_NOTES = """\
Each buffer is traced through the added buffers and inverters back to the
driver of its net and on to the pins that the net reaches. Unnamed gates
upstream are passed through, up to four levels, to the nearest named
register, macro or port, which is the source of the group. The groups are
tried in the order {order}, so a net that fits two counts under the
first. The slack is the worst setup slack through the buffer's output at SS,
with the final parasitics and the propagated clock, in one session.
"""
GROUP_ORDER = {
    "det_node": "broadcast station (source in u_broadcast.g_station[N], side from the tiles' "
                "places), scan enable and resets, other broadcast sources, sequencer, SRAM pins, "
                "collector, links (in_*/out_* ports, u_ingress, u_egress), register block, tile inputs, others",
    "det_tile": "outputs (a port among the loads), round and saturation (res_data or res_sat "
                "registers among the loads), scan enable and reset, inputs (bc_held and bc_stream "
                "ports), held row and stream stage, lane, control (any other named source), others",
}

HOLD_NOTES = """\
A hold cell counts as scan when every pin that it reaches is an SI pin, as
clock gating when every pin is on a clock gate, as function data when every
pin is on other cells, and as others when it reaches a port or pins of more
than one kind. The slack is the worst hold slack through its output at FF,
with the final parasitics and the propagated clock.
"""


# LAYOUT DUMP
class Layout:
    def __init__(self, path):
        self.cells = {}
        self.x = {}
        self.middle = None
        self.database = None
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.slacks = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for number, line in enumerate(need(path).read_text().splitlines(), 1):
            words = line.split("\t")
            if words[0] == "cell" and len(words) == 6:
                self.cells[words[1]] = (words[2], float(words[3]), words[4] == "block")
                self.x[words[1]] = float(words[5])
            elif words[0] == "database" and len(words) == 2:
                self.database = words[1]
            elif words[0] == "die" and len(words) == 3:
                self.middle = (float(words[1]) + float(words[2])) / 2
            elif words[0] == "pin" and len(words) in (5, 7):
                name, pin, direction, net = words[1:5]
                if direction == "OUTPUT":
                    self.outputs[name].append((pin, net))
                    self.driver[net] = (name, pin)
                    if len(words) == 7:
                        self.slacks[name] = (float(words[5]), float(words[6]))
                else:
                    self.inputs[name].append((pin, net))
                    self.loads[net].append((name, pin))
            elif words[0] == "port" and len(words) == 4:
                if words[2] == "INPUT":
                    self.driver[words[3]] = (None, words[1])
                else:
                    self.loads[words[3]].append((None, words[1]))
            else:
                fail(f"{path} line {number} not understood: {line[:80]}")
        if not self.cells or self.middle is None or self.database is None:
            fail(f"no cell, die or database in {path}")


def origin_of(name, master, placed):
    if re.match(r"^TIE", master):
        return "tie"
    if re.fullmatch(r"u_sram_\w+_u_macro_clkbuf", name):
        return "SRAM clock buffers"
    for prefix, origin in ORIGIN_PREFIXES:
        if name.startswith(prefix) and (prefix.endswith("_") or re.fullmatch(re.escape(prefix) + r"\d+", name)):
            if origin == "setup repair" and name in placed:
                return "placement buffering"
            return origin
    fail(f"no rule classifies the added cell {name} ({master})")


def classify(layout, function, placed):
    classes = {}
    for name, (master, _, block) in layout.cells.items():
        kind = "macro" if block else kind_of(name, master, function)
        if kind == "physical":
            continue
        if kind == "function" and ".u_revision.u_tie_" in name:
            kind = "revision tie"
        elif kind == "function" and CLOCK_GATE.match(master):
            kind = "clock gate"
        elif kind == "function":
            kind = "register" if SEQUENTIAL.match(master) else "combinational"
        elif kind == "repair":
            kind = origin_of(name, master, placed)
        classes[name] = kind
    return classes


# NET TRACING
# Walk through added buffers and inverters to the function cell, macro or
# port that drives a repaired net, and to the pins that it finally reaches.
def is_added_buffer(layout, classes, name):
    return name is not None and classes.get(name) in ORIGINS and bool(BUFFER.match(layout.cells[name][0]))


def root_driver(layout, classes, name):
    while True:
        net = layout.inputs[name][0][1]
        driver = layout.driver.get(net)
        if driver is None:
            fail(f"net {net} into {name} has no driver")
        if not is_added_buffer(layout, classes, driver[0]):
            return driver
        name = driver[0]


def sinks(layout, classes, name):
    found = []
    stack = [name]
    while stack:
        current = stack.pop()
        for _, net in layout.outputs[current]:
            for load in layout.loads[net]:
                if is_added_buffer(layout, classes, load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
    return found


def named_source(layout, classes, driver, depth=4):
    # Unnamed gates and added cells are passed through, breadth first, to
    # the nearest register, macro or port upstream.
    frontier = [driver]
    for _ in range(depth):
        following = []
        for name, pin in frontier:
            if name is None:
                return f"port {pin}"
            if not name.startswith("_") and classes.get(name) not in ORIGINS:
                return name
            for _, net in layout.inputs[name]:
                if net in layout.driver:
                    following.append(layout.driver[net])
        frontier = following
    return "unnamed"


def tile_number(name):
    match = re.search(r"u_tile_(\d+)$", name)
    return int(match.group(1)) if match else None


def node_group(layout, source, loads):
    tiles = {name for name, _ in loads if name and tile_number(name) is not None}
    station = re.match(r"u_broadcast\.g_station\[(\d+)\]", source)
    if station:
        sides = sorted({"left" if layout.x[name] < layout.middle else "right" for name in tiles})
        side = " and ".join(sides) + " tiles" if sides else "no tile"
        return f"broadcast station {station.group(1)}, to {side}"
    names = [source] + [name if name else f"port {pin}" for name, pin in loads]
    if TEST_AND_RESET.match(source):
        return "scan enable, test mode and resets"
    if source.startswith("u_broadcast."):
        return "broadcast root and stores"
    if source.startswith("u_sequencer."):
        return "sequencer"
    if any(name.startswith("u_sram_") for name in names):
        return "SRAM pins"
    if any(name.startswith("u_collector") for name in names):
        return "collector"
    if any(re.match(r"(port (in|out)_|u_ingress|u_egress)", name) for name in names):
        return "links"
    if any(name.startswith(("u_regs", "u_bridge")) for name in names):
        return "register block"
    if tiles:
        return "tile inputs"
    return "others"


def tile_group(layout, source, loads):
    if any(name is None for name, _ in loads):
        return "outputs"
    if any(re.match(r"res_(data|sat)\[", name) for name, _ in loads):
        return "round and saturation"
    if TEST_AND_RESET.match(source):
        return "scan enable, test mode and resets"
    if re.match(r"port bc_(held|stream)\[", source):
        return "inputs"
    if re.match(r"(u_held\.|s3_stream\[|s3_buf\[)", source):
        return "held row and stream stage"
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", source)
    if lane:
        return f"lane {lane.group(1)}"
    if source != "unnamed":
        return "control"
    return "others"


def hold_path(layout, loads):
    kinds = set()
    for name, pin in loads:
        if name is None:
            kinds.add("others")
        elif pin == "SI":
            kinds.add("scan")
        elif CLOCK_GATE.match(layout.cells[name][0]):
            kinds.add("clock gating")
        else:
            kinds.add("function data")
    return kinds.pop() if len(kinds) == 1 else "others"


# LOGS
def log_figures(log_dir, counts, areas):
    texts = [path.read_text(errors="replace") for path in sorted(Path(log_dir).glob("*.log"))]
    if not texts:
        fail(f"no stage log in {log_dir}")
    rows = []
    for origins, pattern, rule in LOG_FIGURES:
        values = [float(value) for text in texts for value in re.findall(pattern, text)]
        logged = sum(values)
        final = sum(counts.get(origin, 0) for origin in origins)
        if rule == "equal" and final != logged:
            fail(f"{' + '.join(origins)}: {final} cells, the logs give {logged:g}")
        if rule == "at most" and final > logged:
            fail(f"{' + '.join(origins)}: {final} cells, more than the {logged:g} the logs give")
        if rule == "shown" and origins == ("placement buffering",):
            final = f"{sum(areas.get(origin, 0) for origin in origins):.2f} um2"
        message = pattern.split("\\]")[0].replace("\\", "")
        rows.append([", ".join(origins), message, f"{logged:g}", str(final), rule])
    return rows


# POWER
def read_power(path):
    power = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no instance table")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{path}: line not understood: {line[:80]}")
        power[words[0]] = (words[1], *[float(value) for value in words[2:]])
    return power


def vt_class(master):
    for suffix, name in VT_CLASSES:
        if master.endswith(suffix):
            return name
    return "other"


def power_group(kind):
    if kind in ("clock tree", "clock gate"):
        return "clock network"
    if kind in ORIGINS:
        return f"repair cells, {kind}"
    return {"register": "registers", "combinational": "combinational function cells",
            "spare": "spares", "revision tie": "revision ties", "macro": "macros"}[kind]


def report_power(path):
    figures = json.loads(need(path).read_text()).get("figures", {})
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
    for key in keys:
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return {key: figures[key] for key in keys}


def locked_macro_mw(path, master):
    match = re.search(rf"^macro_mw\.{master}\s*=\s*([0-9.]+)", need(path).read_text(), re.M)
    if not match:
        fail(f"{path} gives no macro_mw.{master}")
    return float(match.group(1))


def activity_text(folder):
    folder = Path(folder)
    command = need(folder / "run.log.cmd").read_text()
    run = need(folder / "run.log").read_text()
    plusargs = re.findall(r"\+(test=\S+|verilator\+seed\+\d+|period_ns=\S+)", command)
    clocks = sorted(set(re.findall(r"^SIGNOFF clock (\S+) ([0-9.]+) (\d+)$", run, re.M)))
    if not plusargs or not clocks:
        fail(f"no workload run or clock found in {folder}")
    clock_text = ", ".join(f"{name} at {float(period):g} ns for {cycles} cycles" for name, period, cycles in clocks)
    return f"``{' '.join('+' + arg for arg in plusargs)}``, {clock_text}"


# SETTINGS
def read_setting(path, pattern, gz=False):
    text = (gzip.open(need(path), "rt").read() if gz else need(path).read_text())
    match = re.search(pattern, text, re.M)
    return " ".join(match.group(1).split()) if match else None


def shown(path, args):
    text = str(path)
    prefixes = [(args.build, "build/")] if args.build else []
    for prefix, name in prefixes + [(args.project, ""), (args.flow_home, "$FLOW_HOME/")]:
        if text.startswith(str(prefix).rstrip("/") + "/"):
            return name + text[len(str(prefix).rstrip("/")) + 1:]
    return text


def settings_rows(args):
    flow = Path(args.flow_home)
    platform = flow / "platforms/asap7"
    liberty = platform / "lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
    rows = []

    def row(setting, sources, note=""):
        for path, pattern, gz in sources:
            value = read_setting(path, pattern, gz)
            if value is not None:
                rows.append([setting, value, shown(path, args), note])
                return
        rows.append([setting, "not set", ", ".join(sorted({shown(path, args) for path, _, _ in sources})), note])

    sdcs = sorted(Path(args.project, "constraints").glob(f"{args.top}_*.sdc"))
    limits = Path(args.project, f"signoff/{args.top}.limits.toml")
    config = Path(args.project, f"flow/{args.top}/config.mk")
    level_mk = Path(args.project, f"flow/{'tile' if args.top == 'det_tile' else 'node'}.mk")
    variables = flow / "scripts/variables.yaml"
    row("max transition (ps)", [(path, r"^\s*(set_max_transition.*)$", False) for path in sdcs + [limits]]
        + [(liberty, r"default_max_transition\s*:\s*([0-9.]+)", True)], "SDC and limits set none")
    row("max capacitance, BUFx2_ASAP7_75t_L Y (fF)", [(path, r"^\s*(set_max_capacitance.*)$", False) for path in sdcs]
        + [(liberty, r"cell \(BUFx2_ASAP7_75t_L\)[\s\S]*?max_capacitance\s*:\s*([0-9.]+)", True)],
        "SDC sets none, and each output pin has its own")
    for name in ("MAX_WIRE_LENGTH", "SLEW_MARGIN", "CAP_MARGIN"):
        row(name, [(config, rf"^export {name}\s*\??=\s*(.*)$", False), (platform / "config.mk", rf"^export {name}\s*\??=\s*(.*)$", False)])
    row("repair_design options", [(flow / "scripts/util.tcl", r"proc repair_design_helper[\s\S]*?(set additional_args.*)$", False)],
        "no max wire length is passed, so repair_design derives it from the buffer")
    for name in ("SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT"):
        row(name, [(config, rf"^export {name}\s*\??=\s*(.*)$", False),
                   (variables, rf"^{name}:\n(?:  .*\n|    .*\n)*?  default: (.*)$", False)])
    row("repair_timing as run", [(Path(args.logs, "4_1_cts.log"), r"^(repair_timing -setup_margin.*)$", False)])
    row("DONT_USE_CELLS, layout", [(level_mk, r'DONT_USE_CELLS="([^"]*)"', False)], "given on the command line")
    row("DONT_USE_CELLS, platform", [(platform / "config.mk", r"^export DONT_USE_CELLS\s*=\s*(.*)$", False)])
    row("ASAP7_USE_VT", [(config, r"^export ASAP7_USE_VT\s*=\s*(.*)$", False)])
    row("clock tree buffers", [(config, r"(-buf_list \{[^}]*\})", False)])
    row("port buffer", [(config, r"^export BUFFER_PORTS_ARGS\s*=\s*(.*)$", False)])
    row("hold buffer", [(platform / "config.mk", r"^export HOLD_BUF_CELL\s*\??=\s*(.*)$", False)])
    row("GPL_KEEP_OVERFLOW", [(config, r"^export GPL_KEEP_OVERFLOW\s*=\s*(.*)$", False)])
    return rows


# TARGETS
# key in the target file, figure it bounds, name, whether every level has it
TARGET_FIGURES = [
    ("leakage_uw", "leakage_uw", "leakage at TT (uW)", True),
    ("repair_area_um2", "repair_area_um2", "repair area (um2)", True),
    ("repair_area_ceiling_um2", "repair_area_um2", "repair area, ceiling (um2)", False),
]


def read_targets(path, top):
    try:
        table = tomllib.loads(need(path).read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    level = table.get(top)
    if not isinstance(level, dict):
        fail(f"{path} has no table [{top}]")
    unknown = set(level) - {key for key, _, _, _ in TARGET_FIGURES}
    if unknown:
        fail(f"{path} gives {top}.{sorted(unknown)[0]}, which the census does not check")
    targets = []
    for key, figure, name, required in TARGET_FIGURES:
        if key not in level and not required:
            continue
        value = level.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path} gives no number {top}.{key}")
        targets.append((figure, name, float(value)))
    return targets


def check_targets(targets, measured):
    rows, misses = [], []
    for figure, name, bound in targets:
        value = measured[figure]
        met = value <= bound
        rows.append([name, f"{bound:g}", f"{value:.2f}", "met" if met else "missed"])
        if not met:
            misses.append(f"{name} {value:.2f} above {bound:g}")
    return rows, misses


# REPAIR AFTER THE CLOCK TREE
# The setup repair prints one row a pass. The first two passes after row 0
# are its first passes, and the endpoints still short after them are what
# the later passes work on.
REPAIR_HEADER = re.compile(r"^\s*Iter\s*\|\s*Removed\s*\|\s*Resized\s*\|\s*Inserted\s*\|")
REPAIR_ROW = re.compile(
    r"^\s*(\d+[a-z?]*|final)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|"
    r"\s*([+-][0-9.]+)%\s*\|\s*(-?[0-9.]+)\s*\|\s*(-?[0-9.]+)\s*\|\s*(\d+)\s*\|\s*(\S+)\s*$")
FIRST_PASSES = 2


def repair_rows(log):
    lines = need(log).read_text(errors="replace").splitlines()
    starts = [number for number, line in enumerate(lines) if REPAIR_HEADER.match(line)]
    if len(starts) != 1:
        fail(f"{log} holds {len(starts)} setup repair tables, not one")
    rows = []
    number = starts[0] + 1
    while number < len(lines) and not lines[number].startswith("---"):
        number += 1
    number += 1
    while number < len(lines) and not lines[number].startswith("---"):
        match = REPAIR_ROW.match(lines[number])
        if not match:
            fail(f"{log} line {number + 1} of the setup repair is not understood: {lines[number][:80]}")
        label, *counts = match.groups()
        rows.append({"label": label, "removed": int(counts[0]), "resized": int(counts[1]),
                     "inserted": int(counts[2]), "cloned": int(counts[3]), "area": float(counts[5]),
                     "wns": float(counts[6]), "tns": float(counts[7]), "short": int(counts[8]),
                     "worst": counts[9].replace("\\", "")})
        number += 1
    if number >= len(lines) or not rows or rows[0]["label"] != "0" or rows[-1]["label"] != "final":
        fail(f"{log}: the setup repair table has no row 0, no row final or no closing rule")
    numbered = [row for row in rows[1:-1] if row["label"][0].isdigit()]
    if len(numbered) < FIRST_PASSES:
        fail(f"{log}: the setup repair has fewer than {FIRST_PASSES} passes before its row final")
    return rows, numbered[FIRST_PASSES - 1]


def repair_text(log, args):
    rows, after = repair_rows(log)
    table = [[row["label"], row["removed"], row["resized"], row["inserted"], f"{row['area']:+.1f}%",
              f"{row['wns']:.1f}", f"{row['tns']:.1f}", row["short"], row["worst"]] for row in rows]
    later = rows[rows.index(after):-1]
    named = list(dict.fromkeys(row["worst"] for row in later if row["short"]))
    final = rows[-1]
    text = [rst_table(["row", "removed", "resized", "inserted", "area", "WNS (ps)", "TNS (ps)",
                       "short endpoints", "worst endpoint"], table), "\n"]
    text.append(f"The rows are those of the setup repair after the clock tree in ``{shown(log, args)}``. "
                f"After its first passes (rows 1 to {FIRST_PASSES}, up to row {after['label']}) the repair leaves "
                f"{after['short']} endpoints short, with a TNS of {after['tns']:.1f} ps.")
    if after["short"]:
        text.append(f" The log names only the worst endpoint of each row, and from row {after['label']} on "
                    f"it names {len(named)} of them: {', '.join(f'``{name}``' for name in named)}.")
    text.append(f" The passes after row {after['label']} removed {final['removed'] - after['removed']} "
                f"buffers, inserted {final['inserted'] - after['inserted']}, resized "
                f"{final['resized'] - after['resized']} instances and changed the area by "
                f"{final['area'] - after['area']:+.1f}%.\n")
    return "".join(text), after


# CLOCK BRANCHES
# Each clock port's net is followed through buffers and inverters to its
# sinks. A clock gate starts a branch of its own at its GCLK pin.
def clock_branches(layout, classes, clock_ports):
    branch_of = {}
    sinks = collections.defaultdict(list)
    for port in clock_ports:
        net = next((net for net, driver in layout.driver.items() if driver == (None, port)), None)
        if net is None:
            fail(f"no net on the clock port {port}")
        stack = [(net, f"{port}, not gated")]
        while stack:
            net, branch = stack.pop()
            for name, pin in layout.loads[net]:
                if name is None:
                    continue
                master = layout.cells[name][0]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    branch_of[name] = branch
                    stack.append((dict(layout.outputs[name])["GCLK"], name))
                elif BUFFER.match(master) and classes.get(name) in ORIGINS:
                    branch_of[name] = branch
                    stack += [(output, branch) for _, output in layout.outputs[name]]
                else:
                    sinks[branch].append(name)
                    branch_of.setdefault(name, branch)
    return branch_of, sinks


def read_activity(folder):
    path = need(Path(folder) / "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in path.read_text().splitlines():
        if line.startswith('set "::so::activity('):
            match = pattern.match(line)
            if not match:
                fail(f"{path}: line not understood: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} gives no activity")
    return activity


def gate_duty(activity, gate):
    key = f"{gate}.ENA"
    if key not in activity:
        fail(f"the activity gives no enable duty for {gate}")
    return activity[key][1]


# TILE UNITS
TILE_REGISTER_UNITS = [
    (r"g_lane\[(\d)\]\.u_lane\.(rr|ri|ii|ir)_(high|low)\[", "lane {0} partial products"),
    (r"g_lane\[(\d)\]\.u_lane\.sum_(re|im)\[", "lane {0} complex sums"),
    (r"g_lane\[(\d)\]\.u_lane\.acc_(re|im)\[", "lane {0} accumulators"),
    (r"u_held\.g_buf\[\d\]\.row\[", "held row"),
    (r"s3_stream\[", "stream stage"),
    (r"res_(data|sat)\[", "round and saturation"),
    (r"(s[3-6]_(valid|first|last|shift)\$|s3_k\[|s3_buf\[)", "control"),
]
TILE_PORT_UNITS = [
    (r"bc_held\[", "held row"), (r"bc_stream\[", "stream stage"), (r"res_(data|sat)\[", "result port"),
    (r"scan_", "scan"), (r"(bc_|core_rst_n)", "control"),
]
# A cell whose logic reaches several units belongs to the first of its
# sources in this order (the element select, from the held row to both
# lanes, is the usual case).
TILE_UNIT_ORDER = ["held row", "stream stage", "lane 0 partial products", "lane 0 complex sums",
                   "lane 0 accumulators", "lane 1 partial products", "lane 1 complex sums",
                   "lane 1 accumulators", "round and saturation", "result port", "control", "scan"]
TILE_UNIT_NOTES = """\
Registers are given their unit by name, as ``rtl/det_tile.sv`` and its
submodules name them: the partial products of E+4, the complex sums of E+5
and the accumulators of E+6 in each ``g_lane[N].u_lane``, the held row
buffers ``u_held.g_buf[N].row``, the stream stage ``s3_stream``, the round
and saturation registers ``res_data`` and ``res_sat``, and the control
flags and select copies of E+3 to E+6. Every other cell, added or not,
belongs to the units of the register pins, clock gate enables and ports
that its output reaches through combinational cells, data pins of
registers counting for the register's unit, scan inputs and scan enables
for scan, clock gate enables for control, and the result ports for the
result port. A cell that reaches more than one unit belongs to the first
unit among its sources (registers and ports upstream) in the order {order}.
The clock network holds the clock tree cells and the clock gates. The duty
is the share of time that the enable of the unit's clock branch is high in
the workload run, weighted by the unit's flops, and 1 for a flop on an
ungated branch.
"""


def tile_register_unit(name):
    for pattern, unit in TILE_REGISTER_UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    fail(f"no unit rule for the register {name}")


def tile_port_unit(port):
    for pattern, unit in TILE_PORT_UNITS:
        if re.match(pattern, port):
            return unit
    fail(f"no unit rule for the port {port}")


def tile_units(layout, classes):
    fixed = {}
    for name, kind in classes.items():
        master = layout.cells[name][0]
        if kind in ("clock tree", "clock gate"):
            fixed[name] = "clock network"
        elif kind in ("spare", "revision tie"):
            fixed[name] = "spares"
        elif kind == "register":
            fixed[name] = tile_register_unit(name)
        elif SEQUENTIAL.match(master):
            fail(f"the register {name} is {kind}, not a function register")

    def load_unit(name, pin):
        if name is None:
            return tile_port_unit(pin)
        if pin in ("SI", "SE"):
            return "scan"
        if CLOCK_GATE.match(layout.cells[name][0]):
            return "control" if pin == "ENA" else "scan"
        return fixed.get(name)

    forward, backward = {}, {}

    def reached(name):
        if name in forward:
            return forward[name]
        stack = [(name, iter([load for _, net in layout.outputs[name] for load in layout.loads[net]]))]
        forward[name] = set()
        while stack:
            current, loads = stack[-1]
            load = next(loads, None)
            if load is None:
                stack.pop()
                if stack:
                    forward[stack[-1][0]] |= forward[current]
                continue
            unit = load_unit(*load)
            if unit is not None:
                forward[current].add(unit)
            elif load[0] in forward:
                forward[current] |= forward[load[0]]
            else:
                forward[load[0]] = set()
                stack.append((load[0], iter([item for _, net in layout.outputs[load[0]]
                                             for item in layout.loads[net]])))
        return forward[name]

    def sources(name):
        if name in backward:
            return backward[name]
        found, seen, stack = set(), {name}, [name]
        while stack:
            current = stack.pop()
            for _, net in layout.inputs[current]:
                driver = layout.driver.get(net)
                if driver is None:
                    continue
                if driver[0] is None:
                    found.add(tile_port_unit(driver[1]))
                elif driver[0] in fixed:
                    found.add(fixed[driver[0]])
                elif driver[0] not in seen:
                    seen.add(driver[0])
                    stack.append(driver[0])
        backward[name] = found
        return found

    units = dict(fixed)
    for name in classes:
        if name in units:
            continue
        reach = reached(name) - {"clock network", "spares"}
        if len(reach) == 1:
            units[name] = reach.pop()
            continue
        found = [unit for unit in TILE_UNIT_ORDER if unit in sources(name)]
        if not found:
            fail(f"no unit for {name} ({layout.cells[name][0]}): it reaches {sorted(reach) or 'nothing'}")
        units[name] = found[0]
    return units


# RATED INTERVAL
# The sign-off activity counts the whole workload run. Every cell power that
# comes with each clock edge (leakage, the ungated clock branches and the
# internal power of what they clock, the SRAMs' clock charge) is taken as
# the same in every cycle, and the rest as the work of the RBs, which at the
# rated interval is done once in each interval.
def workload_run(folder, report):
    run = need(Path(folder) / "run.log").read_text()
    frames = re.findall(r"^(\d+) frames checked", run, re.M)
    cycles = re.findall(r"^SIGNOFF clock core_clk [0-9.]+ (\d+)$", run, re.M)
    interval = json.loads(need(report).read_text()).get("figures", {}).get("bench_rb_interval_cycles")
    if len(frames) != 1 or not cycles or len(set(cycles)) != 1 or not interval:
        fail(f"no frame count, core_clk cycle count or RB interval in {folder}/run.log and {report}")
    return int(frames[0]), int(cycles[0]), float(interval)


def every_cycle_mw(name, kind, master, values, branch_of, gated):
    internal, switching, leakage = values
    if kind == "macro" and master == "det_tile":
        return 0.0
    if kind == "macro":
        return internal + leakage
    if kind in ORIGINS + ["clock gate"] and name in branch_of and branch_of[name] not in gated:
        return internal + (switching if kind != "clock gate" else 0.0) + leakage
    if kind == "register" and branch_of.get(name) not in gated:
        return internal + leakage
    return leakage


# TABLES
def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def slack_text(values):
    values = [value for value in values if value not in (float("inf"), float("-inf"))]
    return f"{min(values):.1f}" if values else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=("det_tile", "det_node"))
    parser.add_argument("--setup-dump", required=True)
    parser.add_argument("--hold-dump")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--tile-power")
    parser.add_argument("--tile-report")
    parser.add_argument("--tile-figures")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--build")
    parser.add_argument("--label")
    parser.add_argument("--project", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    node = args.top == "det_node"
    if node and not (args.tile_power and args.tile_report and args.tile_figures):
        fail("the node needs the tile's power table, report and census figures")
    targets = read_targets(args.targets, args.top)
    if args.build:
        args.build = str(Path(args.build).resolve())

    # CELLS
    layout = Layout(args.setup_dump)
    function = netlist_instances(need(args.synth))
    if not function:
        fail(f"no instance read from {args.synth}")
    placed = {name for name, _ in def_components(need(args.placed_def))}
    classes = classify(layout, function, placed)
    power = read_power(args.power)
    missing = [name for name in classes if name not in power]
    if missing:
        fail(f"{len(missing)} cells have no power row, such as {missing[0]}")
    counts = collections.Counter(classes.values())
    areas = collections.Counter()
    for name, kind in classes.items():
        areas[kind] += layout.cells[name][1]
    text = [heading(f"Area and power census of {args.top}", "=")]
    label = f" for {args.label}" if args.label else ""
    text.append(f"Generated by ``make census`` (``scripts/census.py``){label} from ``{shown(layout.database, args)}``, "
                f"``{shown(args.power, args)}`` and ``{shown(args.report, args)}``. "
                "Areas are in um2, leakage and power at TT.\n")
    verdict = len(text)

    # TABLE 1
    text.append(heading("Cells added by the layout", "-"))
    rows = []
    for origin in ORIGINS + ["spare", "revision tie"]:
        by_master = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, kind in classes.items():
            if kind == origin:
                master = layout.cells[name][0]
                by_master[master][0] += 1
                by_master[master][1] += layout.cells[name][1]
                by_master[master][2] += power[name][3] * 1e6
        for master, (count, area, leakage) in sorted(by_master.items()):
            rows.append([origin, master, count, f"{area:.2f}", f"{leakage:.3f}"])
        if by_master:
            rows.append([f"{origin}, all", "", counts[origin], f"{areas[origin]:.2f}",
                         f"{sum(value[2] for value in by_master.values()):.3f}"])
    text.append(rst_table(["origin", "master", "count", "area", "leakage (uW)"], rows))
    added = sum(counts[origin] for origin in ORIGINS)
    text.append(f"The layout added {added} cells of {sum(areas[origin] for origin in ORIGINS):.2f} um2 "
                f"beside {counts['register'] + counts['combinational'] + counts['clock gate']} function cells "
                f"of {areas['register'] + areas['combinational'] + areas['clock gate']:.2f} um2.\n")
    text.append(ORIGIN_NOTES)
    text.append("Counts against the stage logs:\n")
    text.append(rst_table(["origin", "log message", "logged", "final", "rule"], log_figures(args.logs, counts, areas)))

    # BUFX12F AND REPAIR AREA
    text.append(heading("BUFx12f cells and repair area", "-"))
    repair_area = sum(areas[origin] for origin in ORIGINS)
    wide = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in classes.items():
        if kind in ORIGINS and layout.cells[name][0].startswith("BUFx12f_"):
            wide[kind][0] += 1
            wide[kind][1] += layout.cells[name][1]
    rows = [[origin, wide[origin][0], f"{wide[origin][1]:.2f}", counts[origin], f"{areas[origin]:.2f}"]
            for origin in ORIGINS if counts[origin]]
    rows.append(["all", sum(value[0] for value in wide.values()), f"{sum(value[1] for value in wide.values()):.2f}",
                 added, f"{repair_area:.2f}"])
    text.append(rst_table(["origin", "BUFx12f", "BUFx12f area", "cells added", "repair area"], rows))
    text.append("The repair area is that of every cell that the layout added, the clock tree, ties and port "
                "buffers included, and spares and revision ties left out. BUFx12f counts both Vt classes.\n")

    # REPAIR AFTER THE CLOCK TREE
    text.append(heading("Setup repair after the clock tree", "-"))
    repair, after = repair_text(Path(args.logs, "4_1_cts.log"), args)
    text.append(repair)

    # TABLE 2
    text.append(heading("Buffers for slew, capacitance and wire length", "-"))
    groups = collections.defaultdict(lambda: [0, 0.0, [], set()])
    for name, kind in classes.items():
        if kind not in ELECTRICAL:
            continue
        source = named_source(layout, classes, root_driver(layout, classes, name))
        loads = sinks(layout, classes, name)
        group = groups[(node_group if node else tile_group)(layout, source, loads)]
        group[0] += 1
        group[1] += layout.cells[name][1]
        group[2].append(layout.slacks[name][0])
        group[3] |= {tile_number(load) for load, _ in loads if load and layout.cells[load][2]} - {None}
    rows = [[group, count, f"{area:.2f}", slack_text(slacks), ", ".join(f"{tile:02d}" for tile in sorted(tiles))]
            for group, (count, area, slacks, tiles) in sorted(groups.items(), key=lambda item: -item[1][0])]
    text.append(rst_table(["group", "buffers", "area", "worst setup slack at SS (ps)", "tiles reached"], rows))
    text.append(GROUP_NOTES.format(order=GROUP_ORDER[args.top]))

    # TABLE 3
    text.append(heading("Settings behind the counts", "-"))
    text.append(rst_table(["setting", "value", "read from", "note"], settings_rows(args)))

    # TABLE 4
    text.append(heading("Power at TT on the workload", "-"))
    report = report_power(args.report)
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    vt = collections.defaultdict(float)
    for name, kind in classes.items():
        master, internal, switching, leakage, total = power[name]
        group = power_group(kind)
        for index, value in enumerate((internal, switching, leakage, total)):
            groups[group][index] += value * 1e3
        if kind != "macro":
            vt[vt_class(master)] += leakage * 1e3
    left = sum(row[4] for name, row in power.items() if name not in classes)
    if left:
        fail(f"{left * 1e3:.6f} mW sit on cells outside the census")
    estimate = 0.0
    if node:
        tile = report_power(args.tile_report)
        tiles = [name for name, kind in classes.items() if kind == "macro" and layout.cells[name][0] == "det_tile"]
        srams = [name for name, kind in classes.items() if kind == "macro" and layout.cells[name][0] != "det_tile"]
        if len(tiles) != 16 or len(srams) != 5:
            fail(f"{len(tiles)} tiles and {len(srams)} SRAMs, not 16 and 5")
        groups.pop("macros")
        groups["16 tiles"] = [tile[key] * len(tiles) for key in
                              ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        sram_mw = locked_macro_mw(Path(args.project, f"signoff/{args.top}.limits.toml"), "fakeram7_64x256")
        estimate = sram_mw * len(srams)
        groups["5 SRAMs"] = [sum(power[name][index] for name in srams) * 1e3 for index in (1, 2, 3, 4)]
        groups["5 SRAMs"][3] += estimate
        for name, row in read_power(args.tile_power).items():
            vt[f"{vt_class(row[0])}, tiles"] += row[3] * 1e3 * len(tiles)
        vt["SRAM macros"] = groups["5 SRAMs"][2]
    own = [sum(values[index] for group, values in groups.items() if group != "16 tiles") for index in range(3)]
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(own[index] - report[key]) > 1e-4 * report["power_mw"]:
            fail(f"{key} adds up to {own[index]:.4f} from {args.power}, report.json gives {report[key]:.4f}")
    order = ["clock network", "registers", "combinational function cells"] + \
        [f"repair cells, {origin}" for origin in ORIGINS] + ["spares", "revision ties", "macros", "16 tiles", "5 SRAMs"]
    rows = [[group] + [f"{value:.4f}" for value in groups[group]] for group in order if group in groups]
    total = [sum(values[index] for values in groups.values()) for index in range(4)]
    rows.append(["total"] + [f"{value:.4f}" for value in total])
    rows.append(["report.json"] + [f"{report[key]:.4f}" for key in
                                   ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")])
    difference = total[3] - report["power_mw"]
    if abs(difference) > 1e-4 * report["power_mw"]:
        fail(f"power adds up to {total[3]:.4f} mW, report.json gives {report['power_mw']:.4f} mW")
    text.append(rst_table(["group", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], rows))
    text.append(f"The groups add up to {total[3]:.4f} mW against report.json's {report['power_mw']:.4f} mW "
                f"({difference * 1e3:+.3f} uW) over a workload of {report['workload_ns']:g} ns.\n")
    if node:
        text.append(f"The tiles' split is their own run's, times 16. The SRAM total holds {estimate:g} mW "
                    f"estimated in the locked limits ({sram_mw:g} mW each) beside Liberty's own, "
                    f"and report.json adds both to the total alone, not to the split.\n")
    text.append(f"The activity is that of the sign-off command's gate-level run {activity_text(args.activity)}, "
                "counted over the whole run, without glitches.\n")
    text.append(rst_table(["Vt class", "leakage (mW)"], [[name, f"{value:.5f}"] for name, value in sorted(vt.items())]))

    # CLOCK BRANCHES
    text.append(heading("Clock branches", "-"))
    activity = read_activity(args.activity)
    clock_ports = sorted({name for name, _, _ in
                          re.findall(r"^SIGNOFF clock (\S+) ([0-9.]+) (\d+)$",
                                     need(Path(args.activity) / "run.log").read_text(), re.M)})
    branch_of, branch_sinks = clock_branches(layout, classes, clock_ports)
    gated = {name for name, kind in classes.items() if kind == "clock gate"}
    unreached = sorted(gated - set(branch_of))
    if unreached:
        fail(f"the clock gate {unreached[0]} is on no clock branch")
    rows = []
    for branch in sorted(branch_sinks, key=lambda branch: (branch in gated, branch)):
        buffers = [name for name, value in branch_of.items() if value == branch and classes.get(name) in ORIGINS]
        flops = [name for name in branch_sinks[branch] if classes.get(name) in ("register", "spare")
                 and SEQUENTIAL.match(layout.cells[name][0])]
        others = len(branch_sinks[branch]) - len(flops)
        gate_mw = power[branch][4] * 1e3 if branch in gated else 0.0
        rows.append([branch, f"{gate_duty(activity, branch):.3f}" if branch in gated else "1",
                     len(buffers), f"{sum(layout.cells[name][1] for name in buffers):.2f}",
                     f"{sum(power[name][4] for name in buffers) * 1e3:.4f}", f"{gate_mw:.4f}" if branch in gated else "",
                     len(flops), others])
    text.append(rst_table(["branch", "enable duty", "buffers", "buffer area", "buffers (mW)", "gate (mW)",
                           "flops", "other sinks"], rows))
    text.append("A branch starts at a clock port or at the GCLK pin of a clock gate and holds the buffers and "
                "inverters down to its sinks. The enable duty is the share of the workload run in which the gate's "
                "enable is high. Other sinks are clock gates, macros and pins of other cells.\n")

    # UNITS OF THE TILE
    if not node:
        text.append(heading("Power by unit", "-"))
        units = tile_units(layout, classes)
        table = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4, 0, 0.0])
        for name, unit in units.items():
            row = table[unit]
            row[0] += 1
            row[1] += layout.cells[name][1]
            for index in range(4):
                row[2][index] += power[name][index + 1] * 1e3
            if classes[name] == "register":
                branch = branch_of.get(name)
                row[3] += 1
                row[4] += gate_duty(activity, branch) if branch in gated else 1.0
        order = [unit for unit in TILE_UNIT_ORDER if unit in table] + \
            sorted(unit for unit in table if unit not in TILE_UNIT_ORDER)
        rows = [[unit, table[unit][0], f"{table[unit][1]:.2f}"] + [f"{value:.4f}" for value in table[unit][2]]
                + [table[unit][3], f"{table[unit][4] / table[unit][3]:.3f}" if table[unit][3] else ""]
                for unit in order]
        rows.append(["total", sum(row[0] for row in table.values()), f"{sum(row[1] for row in table.values()):.2f}"]
                    + [f"{sum(row[2][index] for row in table.values()):.4f}" for index in range(4)] + ["", ""])
        text.append(rst_table(["unit", "cells", "area", "internal (mW)", "switching (mW)", "leakage (mW)",
                               "total (mW)", "flops", "duty"], rows))
        text.append(TILE_UNIT_NOTES.format(order=", ".join(TILE_UNIT_ORDER)))

    # RATED INTERVAL
    text.append(heading("Power at the rated interval", "-"))
    frames, cycles, interval = workload_run(args.activity, args.report)
    rated_cycles = frames * interval
    share = rated_cycles / cycles
    floor = sum(every_cycle_mw(name, kind, layout.cells[name][0], [value * 1e3 for value in power[name][1:4]], branch_of, gated)
                for name, kind in classes.items())
    over = [name for name in gated if gate_duty(activity, name) * cycles > rated_cycles]
    rows = []
    if node:
        tile_figures = json.loads(need(args.tile_figures).read_text())
        tiles_mw = [tile_figures[key] * 16 for key in ("power_mw", "every_cycle_mw", "rated_mw")]
        own_mw = report["power_mw"] - tiles_mw[0]
        floor += estimate
        own_rated = floor + (own_mw - floor) / share
        rows.append(["top cells and SRAMs", f"{own_mw:.3f}", f"{floor:.3f}", f"{own_rated:.3f}"])
        rows.append(["16 tiles (tile census)", *[f"{value:.3f}" for value in tiles_mw]])
        whole, floor, rated = report["power_mw"], floor + tiles_mw[1], own_rated + tiles_mw[2]
    else:
        whole = report["power_mw"]
        rated = floor + (whole - floor) / share
    rows.append(["total", f"{whole:.3f}", f"{floor:.3f}", f"{rated:.3f}"])
    text.append(f"The workload run checks {frames} RBs, and its sign-off figure is the RB interval of "
                f"{interval:g} cycles, so the RBs at the rated rate take {rated_cycles:g} of the run's {cycles} "
                f"core_clk cycles ({share:.1%}). The rest is reset, register set-up, the fill before the first "
                "pass and the drain after the last. The sign-off command counts its activity over the whole run "
                "and makes none over a part of it, so the figure at the rated interval is an estimate scaled "
                "from the whole run, not a sign-off figure.\n")
    text.append(rst_table(["part", "whole run (mW)", "every cycle (mW)", "at the rated interval (mW)"], rows))
    sram_part = (", the SRAMs' internal power, which their Liberty charges at every clock edge, and the locked "
                 "limits' SRAM estimate") if node else ""
    text.append(f"Every cycle counts the leakage, the cells on the ungated clock branches with the internal power "
                f"of the flops that they clock, and the clock gates' internal power{sram_part}. "
                f"The rest is taken as the work of the RBs, done once in each interval, so it scales by "
                f"{cycles} / {rated_cycles:g} = {1 / share:.3f} at the rated interval. The estimate holds where "
                "the ungated flops and the logic behind them are idle between RBs, and it counts no change of data "
                "rate at the rated interval.")
    if over:
        text.append(f" The gate {over[0]} is enabled in more cycles than the RBs at the rated rate take, so the "
                    "scaling does not hold for its branch.")
    text.append("\n")

    # TABLE 5
    if not node and args.hold_dump:
        text.append(heading("Hold cells by path", "-"))
        hold_layout = Layout(args.hold_dump)
        paths = collections.defaultdict(lambda: [0, 0.0, []])
        for name, kind in classes.items():
            if kind != "hold":
                continue
            path = hold_path(layout, sinks(layout, classes, name))
            paths[path][0] += 1
            paths[path][1] += layout.cells[name][1]
            paths[path][2].append(hold_layout.slacks[name][1])
        margin = read_setting(Path(args.project, f"flow/{args.top}/config.mk"), r"^export HOLD_SLACK_MARGIN\s*=\s*(.*)$")
        rows = [[path, paths[path][0], f"{paths[path][1]:.2f}", margin, slack_text(paths[path][2])]
                for path in ("function data", "scan", "clock gating", "others")]
        text.append(rst_table(["path", "cells", "area", "HOLD_SLACK_MARGIN (ps)", "worst hold slack at FF (ps)"], rows))
        text.append(HOLD_NOTES)

    # TARGETS
    measured = {"leakage_uw": report["leakage_power_mw"] * 1e3, "repair_area_um2": repair_area}
    rows, misses = check_targets(targets, measured)
    text[verdict:verdict] = [heading("Targets", "-"), rst_table(["figure", "target", "measured", "result"], rows),
                             f"The targets are read from ``{shown(args.targets, args)}``. The leakage is "
                             "report.json's, of the level's own cells and macros at TT.\n"]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    figures = {"power_mw": report["power_mw"], "every_cycle_mw": floor, "rated_mw": rated, "share": share,
               "repair_area_um2": repair_area, "leakage_uw": measured["leakage_uw"],
               "short_after_first_passes": after["short"]}
    Path(args.out).with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    print(f"census: {args.top}, {len(classes)} cells, {added} added by the layout, "
          f"{total[3]:.3f} mW, written to {args.out}")
    if misses:
        fail(f"{args.top} misses its targets: {', '.join(misses)}")


if __name__ == "__main__":
    main()
