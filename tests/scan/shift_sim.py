#!/usr/bin/env python3
"""Scan shift simulation of one level's netlist, one line for each chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_DIR = ROOT / "tests" / "scan"
BLOCKS = {"yakushima_sa": ["pe_partition"]}
CLOCKS = {"clk", "hclk"}
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "hresetn"}
EXTRA_BITS = 16
MAX_CYCLES = 1 << 16

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")
VT_FILES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.text = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = {}
        self.port_bits = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_directions(self):
        return {bit: self.directions[port] for port in self.ports for bit in self.bits(port)}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[second] = first


# Netlist reading

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped, match.start(), match.end()
        elif name is not None:
            yield "name", name, match.start(), match.end()
        elif constant is not None:
            yield "constant", constant, match.start(), match.end()
        elif number is not None:
            yield "number", number, match.start(), match.end()
        elif not symbol.isspace():
            yield "symbol", symbol, match.start(), match.end()


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.items = list(tokens(self.text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.position]
        self.position += 1
        if expected is not None and item[1] != expected:
            raise ValueError(f"{self.path}: expected '{expected}' at offset {item[2]}, found '{item[1]}'")
        return item

    def number(self):
        return int(self.take()[1])

    def expression(self, module):
        kind, value, _, _ = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            return constant_bits(value)
        if self.peek() == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take()[1])
            self.take("(")
            while self.peek() != ")":
                name = self.take()[1]
                if name != ",":
                    module.ports.append(name)
            self.take(")")
            self.take(";")
            self.statements(module)
            found[module.name] = module
        return found

    def statements(self, module):
        while True:
            word = self.take()[1]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if self.peek() == "[":
                    self.take()
                    msb = self.number()
                    self.take(":")
                    declared = (msb, self.number())
                    self.take("]")
                while True:
                    name = self.take()[1]
                    if declared is not None:
                        module.ranges[name] = declared
                    if word != "wire":
                        module.directions[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                instance = Instance(word, self.take()[1])
                if self.peek() == "#":
                    raise ValueError(f"{self.path}: parameters on {instance.name} are not expected")
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    first = self.position
                    bits = [] if self.peek() == ")" else self.expression(module)
                    last = self.position
                    self.take(")")
                    instance.pins[pin] = bits
                    if last > first:
                        instance.text[pin] = (self.items[first][2], self.items[last - 1][3])
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Reader(path).modules())
    return modules


# Cell models

def cell_models(path):
    """Port directions and kind (buffer, inverter, scan flop) of each module in a cell file."""
    models = {}
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        declarations = match.group(2) + "\n" + body
        directions = dict((port, way) for way, port in
                          re.findall(r"^\s*(input|output)\s+(?:logic\s+)?(\w+)", declarations, re.M))
        assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", body, re.M))
        inputs = [port for port, way in directions.items() if way == "input"]
        outputs = [port for port, way in directions.items() if way == "output"]
        kind = None
        if "SI" in inputs and "QN" in outputs:
            kind = "scan_inverting"
        elif "SI" in inputs and "Q" in outputs:
            kind = "scan"
        elif len(inputs) == 1 and len(outputs) == 1:
            inverted = 0
            source = outputs[0]
            while source in assigns:
                expression = assigns[source].strip()
                if expression.startswith("~"):
                    inverted ^= 1
                    expression = expression[1:].strip()
                source = expression
            if source == inputs[0]:
                kind = "inverter" if inverted else "buffer"
        models[name] = {"directions": directions, "kind": kind, "output": outputs[0] if outputs else None}
    return models


def liberty_files(cells, liberty_dir):
    used = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            used.add(VT_FILES[match.group(1)])
    files = []
    for vt in sorted(used):
        files += sorted(path for path in liberty_dir.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*") if "FAKE" not in path.name)
    return files


def build_cells(cells, liberty_dir, build, log):
    files = liberty_files(cells, liberty_dir)
    if not files:
        raise SystemExit(f"no ASAP7 Liberty files found in {liberty_dir}")
    output = build / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", f"{script}write_verilog -noattr {output}"], log)
    return output


def write_icg_wrappers(cells, path):
    with open(path, "w") as stream:
        for cell in sorted(cells):
            stream.write(f"module {cell} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                         f"  asap7_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n\n")


# Connectivity

def connect(modules, models):
    for module in modules.values():
        for left, right in module.assigns:
            for first, second in zip(left, right):
                module.join(first, second)
        for port, way in module.port_directions().items():
            module.port_bits.setdefault(module.root(port), []).append((port, way))
        for instance in module.instances:
            directions = pin_directions(instance.cell, modules, models)
            bits = {}
            for pin, nets in instance.pins.items():
                names = [pin] if len(nets) == 1 and pin in directions else expand_pin(instance.cell, pin, modules)
                if len(names) != len(nets):
                    raise ValueError(f"{instance.name}: pin {pin} has {len(nets)} bits, {instance.cell} has {len(names)}")
                for name, net in zip(names, nets):
                    bits[name] = net
                    if directions.get(name) == "input":
                        module.loads.setdefault(module.root(net), []).append((instance, name))
            instance.pins = bits


def pin_directions(cell, modules, models):
    if cell in modules:
        return modules[cell].port_directions()
    if cell in models:
        return models[cell]["directions"]
    return {}


def expand_pin(cell, pin, modules):
    return modules[cell].bits(pin) if cell in modules else [pin]


# Chain tracing

def follow(module, net, models, modules):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(module.root(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, way in module.port_bits.get(net, []):
            if way == "output" and port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for instance, pin in module.loads.get(net, []):
            if instance.cell in modules:
                if pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                continue
            model = models.get(instance.cell, {})
            kind = model.get("kind")
            if kind in ("scan", "scan_inverting") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif kind in ("buffer", "inverter"):
                output = instance.pins.get(model["output"])
                if output is not None:
                    pending.append((module.root(output), inversions + (kind == "inverter")))
    return found


def describe(item):
    kind, what, _ = item
    if kind == "port":
        return what
    if kind == "block":
        return f"{what[0].name}/{what[1]}"
    return f"{what.name}/SI"


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.blocks = []


def walk(module, start, models, modules, inner):
    chain = Chain(start)
    net = start
    visited = set()
    while True:
        found = follow(module, net, models, modules)
        if not found:
            raise ChainError(f"net {module.root(net)} in {module.name} reaches no scan input or scan_out")
        if len(found) > 1:
            targets = ", ".join(sorted(describe(item) for item in found))
            raise ChainError(f"net {module.root(net)} in {module.name} fans out to {targets}")
        kind, what, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            chain.end = what
            return chain
        key = (what[0].name, what[1]) if kind == "block" else what.name
        if key in visited:
            raise ChainError(f"chain loops back to {describe(found[0])}")
        visited.add(key)
        if kind == "flop":
            model = models[what.cell]
            chain.length += 1
            chain.inversions += model["kind"] == "scan_inverting"
            chain.flops.append(what)
            net = what.pins.get("QN" if model["kind"] == "scan_inverting" else "Q")
        else:
            instance, pin = what
            if (instance.cell, pin) not in inner:
                inner[(instance.cell, pin)] = walk(modules[instance.cell], pin, models, modules, inner)
            segment = inner[(instance.cell, pin)]
            chain.length += segment.length
            chain.inversions += segment.inversions
            chain.blocks.append((instance.name, segment))
            net = instance.pins.get(segment.end)
        if net is None:
            raise ChainError(f"output of {describe(found[0])} is not connected")


def trace(modules, level, models):
    top = modules[level]
    count = len(top.bits("scan_in"))
    inner = {}
    chains = []
    for index in range(count):
        try:
            chain = walk(top, f"scan_in[{index}]", models, modules, inner)
            if chain.end != f"scan_out[{index}]":
                raise ChainError(f"chain ends on {chain.end}")
            chains.append(chain)
        except ChainError as error:
            chains.append(error)
    return chains


# Chain break for the self-test

def break_chain(path, level, chains, index, output):
    """Copy of the netlist in which one flop's SI skips the flop before it."""
    chain = chains[index]
    if isinstance(chain, ChainError) or len(chain.flops) < 2:
        raise SystemExit(f"chain {index} has too few flops at {level} to break")
    middle = len(chain.flops) // 2
    flop = chain.flops[middle]
    skipped = chain.flops[middle - 1]
    text = path.read_text()
    start, end = skipped.text["SI"]
    source = text[start:end]
    start, end = flop.text["SI"]
    output.write_text(text[:start] + source + " " + text[end:])
    return f"{flop.name}/SI now taken from the scan input of {skipped.name}"


# Simulation

def run(command, log, env=None):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")


def write_wrapper(module, path):
    connections = []
    for port in module.ports:
        way = module.directions[port]
        if port in CLOCKS:
            connections.append(f".{port}(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif way == "input":
            level = "1" if port in HELD_HIGH else "0"
            connections.append(f".{port}('{level})" if port in module.ranges else f".{port}(1'b{level})")
        else:
            connections.append(f".{port}()")
    width = len(module.bits("scan_in"))
    path.write_text(
        f"module shift_dut (input logic clk, input logic [{width - 1}:0] scan_in, output logic [{width - 1}:0] scan_out);\n"
        f"  {module.name} level (\n    " + ",\n    ".join(connections) + "\n  );\nendmodule\n")


def simulate(netlists, modules, level, cell_files, build, threads, cycles, stimulus, log):
    cells = {instance.cell for module in modules.values() for instance in module.instances}
    icg_cells = {cell for cell in cells if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell)}
    wrappers = build / "icg_cells.v"
    write_icg_wrappers(icg_cells, wrappers)
    dut = build / "shift_dut.sv"
    write_wrapper(modules[level], dut)
    stimulus_file = build / "stimulus.hex"
    stimulus_file.write_text("".join(f"{word:x}\n" for word in stimulus))
    response_file = build / "response.hex"
    width = len(modules[level].bits("scan_in"))
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)

    # At the top (430,000 cells) the DFG optimizer made verilation three times longer, so it is off.
    run(["verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-j", str(threads), "--Mdir", str(objects), "--top-module", "shift_tb", f"-GChains={width}",
         "-CFLAGS", "-O1", "-o", "shift_tb", str(SCAN_DIR / "shift_tb.sv"), str(dut), str(SCAN_DIR / "asap7_icg.sv"),
         str(wrappers), *[str(path) for path in cell_files + netlists]], log)
    run([str(objects / "shift_tb"), f"+stimulus={stimulus_file}", f"+response={response_file}", f"+cycles={cycles}"],
        log)
    return [int(line, 16) for line in response_file.read_text().split()]


def bit_stream(words, index):
    return [(word >> index) & 1 for word in words]


def observed_delay(pattern, outputs):
    """Delay and inversion under which the output repeats the pattern, if any."""
    for delay in range(1, len(outputs) - EXTRA_BITS + 2):
        window = outputs[delay - 1:]
        for inverted in (0, 1):
            if all(out == bit ^ inverted for out, bit in zip(window, pattern)):
                return delay, inverted
    return None


def check(chain, pattern, outputs):
    """Compares one chain's output, in which outputs[n - 1] follows the nth rising edge."""
    length = chain.length
    inverted = chain.inversions & 1
    expected = pattern[:length + EXTRA_BITS]
    seen = outputs[length - 1:length - 1 + len(expected)] if length > 0 else []
    if length == 0 or len(seen) < len(expected):
        return False, "no output window"
    wrong = [position for position, (out, bit) in enumerate(zip(seen, expected)) if out != bit ^ inverted]
    if not wrong:
        return True, f"{len(expected)} bits out as expected"
    found = observed_delay(expected, outputs)
    actual = (f"the output repeats the pattern after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
              if found else "the output does not repeat the pattern at any delay")
    return False, f"{len(wrong)} of {len(expected)} bits wrong, first at bit {wrong[0]}; {actual}"


def summary(chain):
    polarity = "inverting" if chain.inversions & 1 else "not inverting"
    inside = {}
    for name, segment in chain.blocks:
        inside[name] = inside.get(name, 0) + segment.length
    blocks = "".join(f", {length} in {name}" for name, length in inside.items())
    split = f" ({len(chain.flops)} at this level{blocks})" if chain.blocks else ""
    return f"{chain.start} -> {chain.end}, {chain.length} flops{split}, {polarity}"


# Command line

def netlist_of(odb, path, log):
    if not odb.is_file():
        raise SystemExit(f"no database at {odb}")
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(path))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(SCAN_DIR / "write_netlist.tcl")], log, env)
    return path


def block_odb(level, block, given):
    if block in given:
        return Path(given[block])
    results = ROOT / "build" / block / "results" / "asap7" / block / "base"
    for stage in ("6_final.odb", "5_route.odb", "4_cts.odb"):
        if (results / stage).is_file():
            return results / stage
    raise SystemExit(f"{level} needs a database of {block}: give --block {block}=PATH")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the netlist (pe_partition, yakushima_sa)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    source.add_argument("--netlist", type=Path, help="netlist written by write_verilog")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=PATH",
                        help="database or netlist of a hardened block (default: its newest stage in build/)")
    parser.add_argument("--build", type=Path, help="scratch folder (default: build/scan/LEVEL)")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="simulate a copy in which one SI pin of this chain skips a flop; the run must fail")
    arguments = parser.parse_args()

    build = (arguments.build or ROOT / "build" / "scan" / arguments.level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    log = build / "shift_sim.log"
    log.write_text("")

    # Netlists
    level_netlist = arguments.netlist or netlist_of(arguments.odb, build / f"{arguments.level}.v", log)
    netlists = [level_netlist]
    given = dict(entry.split("=", 1) for entry in arguments.block)
    for block in BLOCKS.get(arguments.level, []):
        path = block_odb(arguments.level, block, given)
        print(f"{block} from {path}")
        netlists.append(path if path.suffix == ".v" else netlist_of(path, build / f"{block}.v", log))
    modules = read_netlists(netlists)
    if arguments.level not in modules:
        raise SystemExit(f"no module {arguments.level} in {level_netlist}")

    # Cell models
    cells = {instance.cell for module in modules.values() for instance in module.instances} - set(modules)
    models_file = build_cells(cells, arguments.liberty_dir, build, log)
    models = cell_models(models_file)
    models.update(cell_models(SCAN_DIR / "asap7_icg.sv"))
    for cell in cells:
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell):
            models[cell] = dict(models["asap7_icg"])
    unmodelled = sorted(cell for cell in cells if cell not in models)
    placeholders = build / "physical_cells.v"
    with open(placeholders, "w") as stream:
        for cell in unmodelled:
            used = [instance for module in modules.values() for instance in module.instances
                    if instance.cell == cell and any(instance.pins.values())]
            if used:
                raise SystemExit(f"no model for {cell} ({used[0].name})")
            stream.write(f"module {cell};\nendmodule\n")
    connect(modules, models)

    # Chains
    chains = trace(modules, arguments.level, models)
    simulated = netlists
    simulated_modules = modules
    if arguments.break_chain is not None:
        broken = build / "broken" / level_netlist.name
        broken.parent.mkdir(exist_ok=True)
        change = break_chain(level_netlist, arguments.level, chains, arguments.break_chain, broken)
        print(f"broken copy {broken}: {change}")
        simulated = [broken] + netlists[1:]
        simulated_modules = read_netlists(simulated)
        connect(simulated_modules, models)
        retraced = trace(simulated_modules, arguments.level, models)[arguments.break_chain]
        if isinstance(retraced, ChainError):
            print(f"trace of the broken copy, chain {arguments.break_chain}: {retraced}")

    lengths = [chain.length for chain in chains if isinstance(chain, Chain)]
    cycles = 2 * max(lengths, default=0) + EXTRA_BITS
    if cycles > MAX_CYCLES:
        raise SystemExit(f"chains of {max(lengths)} flops are longer than the testbench allows")
    randomizer = random.Random(arguments.seed)
    patterns = [[randomizer.getrandbits(1) for _ in range(cycles)] for _ in chains]
    stimulus = [sum(pattern[cycle] << index for index, pattern in enumerate(patterns)) for cycle in range(cycles)]

    # Shift
    words = simulate(simulated, simulated_modules, arguments.level, [models_file, placeholders], build, arguments.threads,
                     cycles, stimulus, log) if lengths else []
    passed = 0
    for index, chain in enumerate(chains):
        if isinstance(chain, ChainError):
            print(f"chain {index}: broken, {chain}: FAIL")
            continue
        good, detail = check(chain, patterns[index], bit_stream(words, index))
        passed += good
        print(f"chain {index}: {summary(chain)}, {detail}: {'pass' if good else 'FAIL'}")
    failed = len(chains) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not chains else 0


if __name__ == "__main__":
    sys.exit(main())
