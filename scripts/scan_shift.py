#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120",
                  "SEQ": "220123"}
MARGIN = 300
RESETS = ("0", "1", "2")
SPARE_PINS = ("CLK", "D", "SE", "SI")


class CheckError(Exception):
    pass


# The spare stage names every cell it adds spare_, so the leaf name tells them
# apart. A spare flop joins no chain and no clock tree until a change uses it.
def is_spare(name):
    return name.lstrip("\\").rsplit("/", 1)[-1].startswith("spare_")


# NETLIST READER
# A structural netlist as the layout writes it: port and wire declarations,
# cell instances with named connections, and plain assigns.
TOKEN = re.compile(r"\\(\S+)|(\d+'[bB][01xXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{}.,;:=])|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, constant, word, number, mark, other = match.groups()
        if other is not None:
            raise CheckError(f"{path}:{line}: cannot read '{other}'")
        if escaped is not None:
            tokens.append(("name", "\\" + escaped, line))
        elif constant is not None:
            tokens.append(("constant", constant, line))
        elif word is not None:
            tokens.append(("name", word, line))
        elif number is not None:
            tokens.append(("number", number, line))
        else:
            tokens.append(("mark", mark, line))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text(), path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def take_name(self):
        token = self.peek()
        if token[0] != "name":
            raise CheckError(f"{self.path}:{token[2]}: expected a name, found '{token[1]}'")
        self.position += 1
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number":
            raise CheckError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def range_or_none(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take_number()
        self.take(":")
        lsb = self.take_number()
        self.take("]")
        return msb, lsb


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.take("module")
        module = Module(reader.take_name())
        reader.take("(")
        while reader.peek()[1] != ")":
            module.ports.append(reader.take_name())
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        while True:
            keyword = reader.peek()
            if keyword[1] == "endmodule":
                reader.take()
                break
            if keyword[1] in ("input", "output", "inout", "wire"):
                reader.take()
                bounds = reader.range_or_none()
                while True:
                    name = reader.take_name()
                    if keyword[1] != "wire":
                        module.directions[name] = keyword[1]
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if reader.take()[1] == ";":
                        break
            elif keyword[1] == "assign":
                reader.take()
                target = expression(reader, module)
                reader.take("=")
                source = expression(reader, module)
                reader.take(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}:{keyword[2]}: assign of unequal widths")
                module.assigns.extend(zip(target, source))
            elif keyword[0] == "name":
                instance = Instance(reader.take_name(), reader.take_name(), keyword[2])
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take_name()
                    reader.take("(")
                    instance.pins[pin] = [] if reader.peek()[1] == ")" else expression(reader, module)
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(instance)
            else:
                raise CheckError(f"{path}:{keyword[2]}: cannot read '{keyword[1]}'")
        undeclared = [port for port in module.ports if port not in module.directions]
        if undeclared:
            raise CheckError(f"{path}: module {module.name} has no direction for {undeclared[0]}")
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def expression(reader, module):
    token = reader.peek()
    if token[1] == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression(reader, module))
            if reader.take()[1] == "}":
                return bits
    if token[0] == "constant":
        reader.take()
        width, value = token[1].split("'")
        digits = value[1:].replace("_", "").lower()
        if len(digits) != int(width):
            raise CheckError(f"{reader.path}:{token[2]}: constant {token[1]} is not written bit by bit")
        return ["const_" + digit for digit in digits]
    name = reader.take_name()
    if reader.peek()[1] != "[":
        return module.bits(name)
    following = reader.tokens[reader.position:reader.position + 3]
    if len(following) == 3 and following[2][1] == ":":
        msb, lsb = reader.range_or_none()
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    reader.take("[")
    index = reader.take_number()
    reader.take("]")
    return [f"{name}[{index}]"]


# CHAIN TRACE
class Level:
    def __init__(self, module, tile=None):
        self.module = module
        self.tile = tile
        self.loads = {}
        self.drivers = {}
        self.driven = {}
        self.outputs = set()
        for port in module.ports:
            if module.directions[port] == "output":
                self.outputs.update(module.bits(port))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if instance.cell == "det_tile":
                    if tile is None:
                        raise CheckError(f"{module.name}: det_tile instance without a tile netlist")
                    names = tile.module.bits(pin)
                    if len(names) != len(bits):
                        raise CheckError(f"{instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                    for name, net in zip(names, bits):
                        self.connect(instance, name, net, tile.module.directions[pin] == "output")
                else:
                    for net in bits:
                        self.connect(instance, pin, net, pin in OUTPUT_PINS)
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))

    def connect(self, instance, pin, net, is_output):
        if is_output:
            self.drivers.setdefault(net, []).append((instance, pin))
            self.driven[(instance.name, pin)] = net
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def output_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def tile_pin_net(self, instance, pin):
        return self.driven.get((instance.name, pin))

    def is_tied(self, net):
        if net.startswith("const_"):
            return True
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and drivers[0][0].cell.startswith("TIE") and net not in self.module.directions

    # Pins of a spare flop that are in use: an input that is not tied, or an
    # output with a load.
    def used_pins(self, instance):
        used = []
        for pin in SPARE_PINS:
            bits = instance.pins.get(pin, [])
            if len(bits) != 1:
                used.append(f"{pin} open")
            elif not self.is_tied(bits[0]):
                used.append(f"{pin} on {bits[0]}")
        for pin in OUTPUT_PINS:
            for net in instance.pins.get(pin, []):
                loads = len(self.loads.get(net, [])) + (net in self.outputs)
                if loads:
                    used.append(f"{pin} drives {loads} pins")
        return used

    # Scan ends reached from net through buffers, inverters and assigns,
    # each with the parity of inversions on the way.
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and re.match(r"scan_out\[\d+\]$", net):
                found.append(("port", int(net[9:-1]), parity))
            for load in self.loads.get(net, []):
                if load[0] == "assign":
                    pending.append((load[1], parity))
                    continue
                instance, pin = load
                if instance.cell == "det_tile":
                    match = re.match(r"scan_in\[(\d+)\]$", pin)
                    if match:
                        found.append(("tile", (instance, int(match.group(1))), parity))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and (REPEATER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = self.output_net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(instance.cell))))
        return found

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        flops = []
        segments = []
        seen = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = "ends nowhere" if not found else f"forks into {len(found)} scan ends"
                raise CheckError(f"chain {chain} {where} after {length} flops (net {net})")
            kind, item, inversions = found[0]
            parity ^= inversions
            if kind == "port":
                return Chain(chain, item, length, parity, flops, segments)
            if kind == "flop":
                if item.name in seen:
                    raise CheckError(f"chain {chain} loops at {item.name}")
                seen.add(item.name)
                flops.append(item)
                length += 1
                parity ^= 1
                net = self.output_net(item, "QN")
            else:
                instance, tile_chain = item
                segment = self.tile.chains[tile_chain]
                segments.append((instance.name, tile_chain))
                length += segment.length
                parity ^= segment.parity
                net = self.tile_pin_net(instance, f"scan_out[{tile_chain}]")
            if net is None:
                raise CheckError(f"chain {chain} stops at an unconnected output after {length} flops")

    # The clock port that a flop's clock pin reaches back to, through the
    # tree's buffers and inverters and through clock gates.
    def clock_source(self, net):
        for _ in range(100):
            if net in self.module.directions:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"][0]
            elif REPEATER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.pins["A"][0]
            else:
                return None
        return None


class Chain:
    def __init__(self, number, end, length, parity, flops, segments):
        self.number = number
        self.end = end
        self.length = length
        self.parity = parity
        self.flops = flops
        self.segments = segments


def trace_level(level, count, problems):
    level.chains = {}
    for chain in range(count):
        try:
            level.chains[chain] = level.trace(chain)
        except CheckError as error:
            problems.append(f"{level.module.name}: {error}")
            continue
        if level.chains[chain].end != chain:
            problems.append(f"{level.module.name}: chain {chain} leaves at scan_out[{level.chains[chain].end}]")
    on_chains = {flop.name for chain in level.chains.values() for flop in chain.flops}
    flops = [instance for instance in level.module.instances
             if SCAN_FLOP.match(instance.cell) and not is_spare(instance.name)]
    missing = [flop.name for flop in flops if flop.name not in on_chains]
    if missing and len(level.chains) == count:
        problems.append(f"{level.module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")

    # A change that puts a spare flop to use must also chain it, so a spare
    # flop in use fails here.
    spares = [instance for instance in level.module.instances
              if SCAN_FLOP.match(instance.cell) and is_spare(instance.name)]
    for number, chain in sorted(level.chains.items()):
        for flop in chain.flops:
            if is_spare(flop.name):
                problems.append(f"{level.module.name}: chain {number} passes the spare flop {flop.name}")
    for spare in spares:
        used = level.used_pins(spare)
        if used:
            problems.append(f"{level.module.name}: spare flop {spare.name} is in use ({', '.join(used)})")
    return len(flops), len(spares)


def check_top_chains(level, core_chains, problems):
    for number, chain in level.chains.items():
        if number < core_chains:
            tiles = {name for name, _ in chain.segments}
            if len(tiles) != 1 or not re.search(rf"(^|\.)u_tile_{number:02d}$", next(iter(tiles))):
                problems.append(f"det_node: chain {number} passes through {sorted(tiles)}, not u_tile_{number:02d}")
                continue
            order = [segment for _, segment in chain.segments]
            if order != list(range(len(level.tile.chains))):
                problems.append(f"det_node: chain {number} takes the tile chains in the order {order}")
            clock = "core_clk"
        else:
            if chain.segments:
                problems.append(f"det_node: chain {number} passes through a tile")
            clock = "cfg_clk"
        for flop in chain.flops:
            source = level.clock_source(flop.pins["CLK"][0])
            if source != clock:
                problems.append(f"det_node: chain {number} flop {flop.name} is clocked from {source}, not {clock}")
                break


# CELL MODELS
# Cell functions come from the kit's Liberty. The reader leaves out the clock
# gate, whose model stands in the testbench cells.
def cell_models(cells, work):
    libraries = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell})
    unknown = [flavour for flavour in flavours if flavour not in FLAVOURS]
    if unknown:
        raise CheckError(f"no Liberty for cells of flavour {unknown[0]}")
    liberty_dir = work / "liberty"
    liberty_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        for group, date in LIBERTY_GROUPS.items():
            name = f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}.lib"
            plain = libraries / name
            packed = libraries / (name + ".gz")
            target = liberty_dir / name
            if plain.exists():
                files.append(plain)
            elif packed.exists():
                if not target.exists():
                    with gzip.open(packed, "rb") as source, open(target, "wb") as copy:
                        shutil.copyfileobj(source, copy)
                files.append(target)
            else:
                raise CheckError(f"no Liberty {name}")
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(map(str, files))}; " \
             f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cell models not written: {result.stderr.strip()[-500:]}")
    written = set(re.findall(r"^module\s+(\S+)\s*\(", models.read_text(), re.M))
    gate_models = sorted((PROJECT / "tb/cells").glob("*.sv"))
    written.update(model.stem for model in gate_models)
    missing = sorted(cell for cell in cells if cell not in written)
    if missing:
        raise CheckError(f"no model for cell {missing[0]}")
    return [models] + gate_models


# The SRAM sits off every chain. In shift its data reaches only D pins, which
# the scan flops ignore, so a constant stands in for it.
SRAM_STUB = """module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in,
  input [255:0] wd_in, input clk, input ce_in);
  assign rd_out = '0;
endmodule
"""


# TESTBENCH
def testbench(module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;",
             f"  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle, response;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            width = len(module.bits(port))
            if width != chains:
                raise CheckError(f"{module.name}.{port} has {width} bits, not {chains}")
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port.endswith("clk"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode") or port.endswith("_rst_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #4 $fdisplay(response, \"%b\", scan_out);",
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(name, sources, top, chains, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(chain.length for chain in chains.values()) + MARGIN
    count = len(chains)
    patterns = {}
    for number in range(count):
        generator = random.Random(f"{name}/{number}")
        patterns[number] = [generator.randint(0, 1) for _ in range(cycles)]
    with open(work / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(patterns[number][cycle]) for number in reversed(range(count))) + "\n")
    (work / "scan_shift_tb.sv").write_text(testbench(top, count, cycles))
    (work / "fakeram7_64x256.sv").write_text(SRAM_STUB)

    started = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift",
               "-j", str(threads), "--build-jobs", str(threads)]
    command += [str(source) for source in sources] + ["fakeram7_64x256.sv", "scan_shift_tb.sv"]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (work / "build.log").read_text().strip().splitlines()[-5:]
        raise CheckError(f"{name}: simulator build failed, " + " | ".join(tail))
    print(f"scan_shift: {name} built in {time.time() - started:.0f} s")

    # A 2-state simulator cannot show X, so every run starts its registers in
    # a different state (zeros, ones, random). A bit that any start state can
    # change is taken as unknown.
    responses = {}
    started = time.time()
    for reset in RESETS:
        (work / "response.txt").unlink(missing_ok=True)
        arguments = [str(work / "obj/scan_shift"), f"+verilator+rand+reset+{reset}", "+verilator+seed+11"]
        with open(work / f"run_{reset}.log", "w") as log:
            result = subprocess.run(arguments, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0:
            raise CheckError(f"{name}: simulation with start state {reset} exited {result.returncode}")
        lines = (work / "response.txt").read_text().split()
        if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{count}}}", line) for line in lines):
            raise CheckError(f"{name}: response of start state {reset} is not {cycles} lines of {count} bits")
        responses[reset] = [[int(line[count - 1 - number]) for line in lines] for number in range(count)]
    print(f"scan_shift: {name} simulated {cycles} cycles in {len(RESETS)} start states in "
          f"{time.time() - started:.0f} s")
    return patterns, responses, cycles


# RESPONSE CHECK
# After edge k-1 and before edge k the output shows the bit that entered
# length edges earlier, inverted once for each inversion along the chain.
def measured_length(pattern, response, cycles):
    for delay in range(cycles - MARGIN // 2):
        for parity in (0, 1):
            if all(response[cycle] == pattern[cycle - delay] ^ parity for cycle in range(delay, cycles)):
                return delay, parity
    return None


def check_responses(name, chains, patterns, responses, cycles):
    failures = 0
    for number, chain in sorted(chains.items()):
        pattern = patterns[number]
        problems = []
        for reset, outputs in responses.items():
            response = outputs[number]
            wrong = [cycle for cycle in range(chain.length, cycles)
                     if response[cycle] != pattern[cycle - chain.length] ^ chain.parity]
            if wrong:
                found = measured_length(pattern, response, cycles)
                seen = "no shifted copy of the pattern" if found is None else \
                    f"the pattern after {found[0]} edges, {'inverted' if found[1] else 'upright'}"
                problems.append(f"start state {reset}: {len(wrong)} wrong bits from cycle {wrong[0]}, {seen}")
        unknown = [cycle for cycle in range(chain.length, cycles)
                   if len({outputs[number][cycle] for outputs in responses.values()}) > 1]
        if unknown:
            problems.append(f"{len(unknown)} bits depend on the start state (unknown)")
        tiles = f", through {len(chain.segments)} tile chains" if chain.segments else ""
        summary = (f"{name} chain {number}: {chain.length} flops{tiles}, "
                   f"{'odd' if chain.parity else 'even'} inversions")
        if problems:
            failures += 1
            print(f"scan_shift: FAIL {summary}; " + "; ".join(problems))
        else:
            print(f"scan_shift: PASS {summary}, {cycles - chain.length} bits out as shifted in")
    return failures


# LEVELS
def run_level(name, netlist, tile, chain_count, sources, work, threads, problems):
    modules = read_netlist(netlist)
    if name not in modules:
        raise CheckError(f"{netlist}: no module {name}")
    level = Level(modules[name], tile)
    flops, spares = trace_level(level, chain_count, problems)
    on_chains = sum(1 for chain in level.chains.values() for flop in chain.flops if not is_spare(flop.name))
    print(f"scan_shift: {name} has {flops} scan flops, {on_chains} of them on {len(level.chains)} traced chains")
    print(f"scan_shift: {name} has {spares} spare flops")
    if name == "det_node":
        check_top_chains(level, chain_count - 1, problems)
    if len(level.chains) != chain_count:
        return level, None
    cells = {instance.cell for instance in level.module.instances}
    if tile is not None:
        cells |= {instance.cell for instance in tile.module.instances}
    cells -= {"det_tile", "fakeram7_64x256"}
    models = cell_models(cells, work)
    patterns, responses, cycles = simulate(name, models + sources, level.module, level.chains,
                                           work / name, threads)
    return level, check_responses(name, level.chains, patterns, responses, cycles)


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the tile and the top")
    parser.add_argument("--tile", required=True, help="routed tile netlist")
    parser.add_argument("--top", help="routed top netlist, simulated with the tile netlist linked in")
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=17)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    failures = 0
    started = time.time()
    try:
        for path in [args.tile] + ([args.top] if args.top else []):
            if not Path(path).is_file():
                raise CheckError(f"no netlist {path}")
        tile_netlist = Path(args.tile).resolve()
        tile, tile_failures = run_level("det_tile", tile_netlist, None, args.tile_chains, [tile_netlist],
                                        work, args.threads, problems)
        failures += tile_failures or 0
        if args.top:
            if tile_failures is None:
                raise CheckError("the tile chains cannot be traced, so the top is not simulated")
            top_netlist = Path(args.top).resolve()
            _, top_failures = run_level("det_node", top_netlist, tile, args.top_chains,
                                        [tile_netlist, top_netlist], work, args.threads, problems)
            failures += top_failures or 0
            if top_failures is None:
                problems.append("det_node: not simulated, since a chain cannot be traced")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    print(f"scan_shift: {time.time() - started:.0f} s in all")
    if problems or failures:
        print(f"scan_shift: FAIL, {failures} chains failed the shift, {len(problems)} other faults")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
