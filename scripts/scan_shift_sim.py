#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODELS = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeram7_64x256.v"]
TESTBENCH = "tb/xfb_scan_tb.sv"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# Chains of each level as (scan port index, clock port)
LEVELS = {
    "slice": {"module": "xfb_slice", "chains": [(index, "clk") for index in range(4)]},
    "top": {"module": "xfb", "chains": [(index, "clk") for index in range(19)] + [(19, "hclk")]},
}


class CheckError(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def expand(tokens, position, module):
    """Bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expand(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width_text, value_text = token.split("'", 1)
        base = value_text[0].lower() if value_text[0] not in "sS" else value_text[1].lower()
        digits = value_text.lstrip("sS")[1:].replace("_", "")
        width = int(width_text) if width_text else 32
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def declared(statement, module, direction):
    text = statement[len(direction):].strip()
    span = None
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", text, re.S)
    if match:
        span = (int(match.group(1)), int(match.group(2)))
        text = match.group(3)
    for name in text.split(","):
        name = net_name(name.strip())
        if not name:
            continue
        if span:
            module.ranges[name] = span
        if direction != "wire":
            module.ports[name] = (direction, span)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} does not exist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(net_name(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared(statement, module, keyword)
            elif keyword == "assign":
                tokens = TOKEN.findall(statement[len("assign"):])
                equal = tokens.index("=")
                left, _ = expand(tokens[:equal], 0, module)
                right, _ = expand(tokens[equal + 1:], 0, module)
                module.aliases.extend(zip(left, right))
            else:
                tokens = TOKEN.findall(statement)
                if len(tokens) < 3 or tokens[2] != "(":
                    raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
                pins = {}
                position = 3
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"{path}: only named connections are read, in '{statement[:80]}'")
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    bits, position = expand(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
                module.instances.append((tokens[0], net_name(tokens[1]), pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# Kit cell library

def read_kit():
    primitives = {}
    cells = {}
    for file_name in KIT_FILES:
        path = os.path.join(KIT_DIR, file_name)
        if not os.path.isfile(path):
            raise CheckError(f"cell model file {path} does not exist")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S):
            body = match.group(0)
            outputs = set()
            for declaration in re.findall(r"\boutput\s+([^;]+);", body):
                outputs.update(name.strip() for name in declaration.split(","))
            cells.setdefault(match.group(1), (body, outputs))

    # Macro models, read for their output pins only
    for file_name in SRAM_MODELS:
        with open(os.path.join(ROOT, file_name)) as handle:
            text = handle.read()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        outputs = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
        cells[name] = (None, outputs)
    return primitives, cells


def rvt_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


def without_timing(body):
    """Cell model with its function only, delayed inputs tied to the pins."""

    # The sequential models carry gates that feed only their timing checks.
    # Specify blocks are ignored here, so the gates are dropped to save
    # events, and each delayed input that the checks would drive is tied
    # to its pin.
    function, marker, timing = body.partition("// Timing")
    if not marker or "endspecify" not in timing:
        return body
    delayed = re.findall(r"\bdelayed_(\w+)", function.split("// Function")[0])
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
    return function.rstrip() + "\n" + ties + "endmodule"


def write_cell_library(path, used, primitives, cells):
    # The kit models only the RVT cells, so the LVT and SLVT twins are
    # renamed copies of them. Function is the same across Vt.
    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives.values())
    for cell in sorted(used):
        body, outputs = cells[rvt_name(cell)]
        if not FLOP.match(cell):
            renamed = re.sub(r"^module\s+\w+", f"module {cell}", without_timing(body))
            parts.append(f"`celldefine\n{renamed}\n`endcelldefine\n")
            continue

        # Flop outputs change 10 ps after the clock in a wrapper. With zero
        # delay a QN to SI chain races through the clock tree's delta cycles.
        renamed = re.sub(r"^module\s+\w+", f"module {cell}_model", without_timing(body))
        pins = [pin.strip() for pin in re.match(r"module\s+\w+\s*\(([^)]*)\)", body).group(1).split(",")]
        inputs = [pin for pin in pins if pin not in outputs]
        lines = [f"module {cell} ({', '.join(pins)});"]
        lines += [f"  output {pin};" for pin in sorted(outputs)]
        lines += [f"  input {pin};" for pin in inputs]
        lines += [f"  wire {pin}_model;" for pin in sorted(outputs)]
        connections = [f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in pins]
        lines.append(f"  {cell}_model model ({', '.join(connections)});")
        lines += [f"  assign #0.01 {pin} = {pin}_model;" for pin in sorted(outputs)]
        lines.append("endmodule")
        parts.append(f"`celldefine\n{renamed}\n`endcelldefine\n" + "\n".join(lines) + "\n")
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts))


# Chain tracing

class Level:
    """Connectivity of one module: the driver of every net."""

    def __init__(self, module, outputs_of):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.driver = {}
        self.by_name = {}
        for cell, name, pins in module.instances:
            self.by_name[name] = (cell, pins)
            outputs = outputs_of(cell)
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if pin in outputs:
                        self.driver[self.find(bit)] = (name, cell, pin_bit)
        for port, (direction, span) in module.ports.items():
            if direction != "input":
                continue
            for bit in expand([port], 0, module)[0]:
                self.driver.setdefault(self.find(bit), ("port", None, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    def pin_net(self, name, pin_bit):
        cell, pins = self.by_name[name]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            index = 0
        elif match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = len(bits) - 1 - int(match.group(2))
        else:
            return None
        if not bits or index < 0:
            return None
        return self.find(bits[index])

    def root_port(self, net, through_gates=False):
        """Input port that drives a net through buffers (and clock gates)."""
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            if net.startswith("1'b"):
                return net
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            name, cell, pin = source
            if name == "port":
                return f"{pin} inverted" if inverted else pin
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.pin_net(name, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            else:
                return f"{name} ({cell})"
            if net is None:
                return f"{name} ({cell}) input unconnected"
        return "a loop"


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.length = 0
        self.parity = 0
        self.source = None
        self.flops = []
        self.through = []
        self.faults = []


def trace_chain(level, out_bit, inner=None):
    """Walk back from a scan output through QN to SI, buffers and inverters."""
    chain = Chain(None, None)
    net = level.find(out_bit)
    seen = set()
    while True:
        if net in seen:
            chain.faults.append("the chain closes on itself")
            return chain
        seen.add(net)
        if net.startswith("1'b"):
            chain.faults.append(f"cut, tied to {net} after {chain.length} flops from the output")
            return chain
        source = level.driver.get(net)
        if source is None:
            chain.faults.append(f"cut, net {net} is undriven after {chain.length} flops from the output")
            return chain
        name, cell, pin = source
        if name == "port":
            match = re.match(r"^scan_in\[(\d+)\]$", pin)
            if not match:
                chain.faults.append(f"starts at port {pin}, not at a scan input")
                return chain
            chain.source = int(match.group(1))
            chain.flops.reverse()
            return chain
        if BUFFER.match(cell):
            net = level.pin_net(name, "A")
        elif INVERTER.match(cell):
            chain.parity ^= 1
            net = level.pin_net(name, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            chain.length += 1
            chain.parity ^= 1
            chain.flops.append(name)
            net = level.pin_net(name, "SI")
        elif inner is not None and cell == inner[0] and pin.startswith("scan_out["):
            inner_chains = inner[1]
            inner_index = int(pin[len("scan_out["):-1])
            part = inner_chains[inner_index]
            if part.source is None:
                chain.faults.append(f"runs into {name} chain {inner_index}, which {'; '.join(part.faults)}")
                return chain
            chain.length += part.length
            chain.parity ^= part.parity
            chain.through.append((name, inner_index))
            net = level.pin_net(name, f"scan_in[{part.source}]")
        else:
            chain.faults.append(f"passes {name} ({cell}) pin {pin}, which is not on a scan path")
            return chain
        if net is None:
            chain.faults.append(f"{name} ({cell}) has an unconnected input on the path")
            return chain


def check_flops(level, chain, clock, clock_prefix=""):
    clocks = set()
    enables = set()
    for name in chain.flops:
        clocks.add(level.root_port(level.pin_net(name, "CLK") or "undriven", through_gates=True))
        enables.add(level.root_port(level.pin_net(name, "SE") or "undriven"))
    for root in sorted(clocks):
        if root != clock:
            chain.faults.append(f"has flops clocked from {clock_prefix}{root}, not {clock}")
    for root in sorted(enables):
        if root != "scan_en":
            chain.faults.append(f"has flops with SE from {clock_prefix}{root}, not scan_en")


def trace_level(level_name, modules, kit_cells):
    spec = LEVELS[level_name]
    name = spec["module"]
    if name not in modules:
        raise CheckError(f"module {name} is not in the netlists")

    def outputs_of(cell):
        if cell in modules:
            return {port for port, (direction, _) in modules[cell].ports.items() if direction == "output"}
        kit = kit_cells.get(rvt_name(cell))
        if kit is None:
            raise CheckError(f"no model for cell {cell}")
        return kit[1]

    inner = None
    if level_name == "top":
        slice_level = Level(modules["xfb_slice"], outputs_of)
        slice_chains = []
        for index, clock in LEVELS["slice"]["chains"]:
            part = trace_chain(slice_level, f"scan_out[{index}]")
            check_flops(slice_level, part, clock, "slice ")
            slice_chains.append(part)
        inner = ("xfb_slice", slice_chains)
    level = Level(modules[name], outputs_of)
    chains = []
    on_chain = set()
    for index, clock in spec["chains"]:
        chain = trace_chain(level, f"scan_out[{index}]", inner)
        chain.index = index
        chain.clock = clock
        if chain.source is not None and chain.source != index:
            chain.faults.append(f"starts at scan_in[{chain.source}], not scan_in[{index}]")
        check_flops(level, chain, clock)
        for instance, inner_index in chain.through:
            slice_clock = level.root_port(level.pin_net(instance, "clk") or "undriven", through_gates=True)
            if slice_clock != clock:
                chain.faults.append(f"{instance} is clocked from {slice_clock}, not {clock}")
            slice_enable = level.root_port(level.pin_net(instance, "scan_en") or "undriven")
            if slice_enable != "scan_en":
                chain.faults.append(f"{instance} takes scan_en from {slice_enable}")
            chain.faults.extend(f"via {instance}: {fault}" for fault in inner[1][inner_index].faults)
        if level_name == "top" and index < 16:
            expected = [(f"u_slice{index // 4}", index % 4)]
            if chain.through != expected:
                seen = ", ".join(f"{instance} chain {part}" for instance, part in chain.through) or "no slice"
                chain.faults.append(f"passes {seen}, not {expected[0][0]} chain {expected[0][1]}")
        on_chain.update(chain.flops)
        chains.append(chain)

    # Scan flops that no chain reaches
    flops = [instance for cell, instance, _ in modules[name].instances if SCAN_FLOP.match(cell)]
    off_chain = [instance for instance in flops if instance not in on_chain]
    if inner is not None:
        inner_on = set()
        for part in inner[1]:
            inner_on.update(part.flops)
        inner_flops = [instance for cell, instance, _ in modules["xfb_slice"].instances if SCAN_FLOP.match(cell)]
        off_chain += [f"xfb_slice/{instance}" for instance in inner_flops if instance not in inner_on]
    return chains, off_chain


# Stimulus and comparison

def make_stimulus(chains, width, seed):
    random.seed(seed)
    longest = max(chain.length for chain in chains)
    streams = []
    for _ in range(width):
        stream = [random.getrandbits(1) for _ in range(256)]

        # Walk a one through zeros, then a zero through ones
        for step in range(8):
            stream += [0] * step + [1] + [0] * (8 - step)
        for step in range(8):
            stream += [1] * step + [0] + [1] * (8 - step)
        stream += [random.getrandbits(1) for _ in range(longest)]
        streams.append(stream)
    cycles = len(streams[0])
    lines = []
    for cycle in range(cycles):
        lines.append("".join(str(streams[bit][cycle]) for bit in range(width - 1, -1, -1)))
    return streams, lines, cycles


def compare(chains, streams, response_path, width, cycles):
    if not os.path.isfile(response_path):
        raise CheckError(f"no response file {response_path}")
    with open(response_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise CheckError(f"{response_path} has {len(samples)} samples, {cycles} expected")
    results = {}
    for chain in chains:
        if chain.source is None:
            results[chain.index] = "not simulated, the chain is broken"
            continue
        if chain.length >= cycles:
            results[chain.index] = f"chain of {chain.length} is longer than the {cycles} cycles shifted"
            continue
        column = width - 1 - chain.index
        stream = streams[chain.index]
        unknown = 0
        mismatch = 0
        first = None
        for cycle in range(chain.length, cycles):
            seen = samples[cycle][column]
            expected = str(stream[cycle - chain.length] ^ chain.parity)
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                mismatch += 1
            else:
                continue
            if first is None:
                first = (cycle, seen, expected)
        if unknown or mismatch:
            cycle, seen, expected = first
            results[chain.index] = (f"{mismatch} mismatches and {unknown} unknown bits in {cycles - chain.length}, "
                                    f"first in cycle {cycle} ({seen} for {expected})")
        else:
            results[chain.index] = None
    return results


# Simulators

def run(command, log_path, echo=None):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        for line in process.stdout:
            log.write(line)
            if echo and line.startswith("scan_tb: "):
                say(f"{echo}: {line[len('scan_tb: '):].rstrip()}")
        status = process.wait()
    if status != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
        raise CheckError(f"{command[0]} failed with status {status}, see {log_path}")


def simulate(args, level_name, work, sources, stimulus_path, cycles, width):
    top = "1" if level_name == "top" else "0"
    responses = []
    started = time.time()
    if args.simulator == "icarus":
        binary = os.path.join(work, "scan.vvp")
        say(f"{level_name}: compiling with Icarus")
        run(["iverilog", "-g2012", "-o", binary, "-s", "xfb_scan_tb",
             f"-Pxfb_scan_tb.TOP={top}", f"-Pxfb_scan_tb.CHAINS={width}"] + sources,
            os.path.join(work, "compile.log"))
        say(f"{level_name}: compiled in {time.time() - started:.0f} s, shifting {cycles} cycles")
        response = os.path.join(work, "response_icarus.txt")
        run(["vvp", "-n", binary, f"+stimulus={stimulus_path}", f"+response={response}", f"+cycles={cycles}"],
            os.path.join(work, "run_icarus.log"), echo=level_name)
        responses.append(("four-state", response))
    else:
        obj = os.path.join(work, "obj")
        say(f"{level_name}: building with Verilator, {args.threads} threads")
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--x-assign", "unique", "--x-initial", "unique",
             "--top-module", "xfb_scan_tb", f"-GTOP={top}", f"-GCHAINS={width}",
             "-Mdir", obj, "-o", "Vscan"] + sources,
            os.path.join(work, "build.log"))
        say(f"{level_name}: built in {time.time() - started:.0f} s, shifting {cycles} cycles")

        # Two-state simulation, so an unknown shows as a bit that changes
        # with the start state. Every run starts from a different one.
        for label, plusargs in (("zero start", ["+verilator+rand+reset+0"]),
                                ("random start 1", ["+verilator+rand+reset+2", "+verilator+seed+11"]),
                                ("random start 2", ["+verilator+rand+reset+2", "+verilator+seed+23"])):
            tag = label.replace(" ", "_")
            response = os.path.join(work, f"response_{tag}.txt")
            run([os.path.join(obj, "Vscan"), f"+stimulus={stimulus_path}", f"+response={response}",
                 f"+cycles={cycles}"] + plusargs, os.path.join(work, f"run_{tag}.log"), echo=f"{level_name} {label}")
            responses.append((label, response))
    return responses, time.time() - started


def check_level(args, level_name, netlists, work, primitives, kit_cells):
    started = time.time()
    os.makedirs(work, exist_ok=True)
    spec = LEVELS[level_name]
    width = len(spec["chains"])

    # Read the netlists
    modules = {}
    for path in netlists:
        say(f"{level_name}: reading {path}")
        modules.update(read_netlist(path))
    if level_name == "top" and "xfb_slice" not in modules:
        raise CheckError("the top needs the slice netlist as well")

    # Trace every chain
    chains, off_chain = trace_level(level_name, modules, kit_cells)
    say(f"{level_name}: traced {len(chains)} chains")
    if off_chain:
        say(f"{level_name}: FAIL {len(off_chain)} scan flops are on no chain, first {off_chain[:3]}")

    # Cell models of every cell in use
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules and not cell.startswith("fakeram"):
                used.add(cell)
    missing = sorted(cell for cell in used if rvt_name(cell) not in kit_cells)
    if missing:
        raise CheckError(f"no kit model for {missing}")
    library = os.path.join(work, "cells.v")
    write_cell_library(library, used, primitives, kit_cells)

    # Shift a pattern through every chain at once
    streams, lines, cycles = make_stimulus(chains, width, args.seed)
    stimulus_path = os.path.join(work, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sources = [os.path.join(ROOT, path) for path in SRAM_MODELS] + [library] + list(netlists)
    sources.append(os.path.join(ROOT, TESTBENCH))
    responses, seconds = simulate(args, level_name, work, sources, stimulus_path, cycles, width)
    verdicts = {chain.index: [] for chain in chains}
    for label, response in responses:
        for index, problem in compare(chains, streams, response, width, cycles).items():
            if problem:
                verdicts[index].append(f"{label}: {problem}")

    # Report each chain
    say(f"{level_name}: chain  clock  length  parity  result (odd parity: scan_out is the inverted stream)")
    failed = 0
    for chain in chains:
        problems = chain.faults + sorted(set(verdicts[chain.index]))
        parity = "odd" if chain.parity else "even"
        path = f" via {chain.through[0][0]} chain {chain.through[0][1]}" if chain.through else ""
        result = "pass" if not problems else "FAIL"
        say(f"{level_name}: {chain.index:5d}  {chain.clock:5s}  {chain.length:6d}  {parity:6s}  {result}{path}")
        for problem in problems:
            say(f"{level_name}:        {problem}")
        if problems:
            failed += 1
    say(f"{level_name}: simulation {seconds:.0f} s, level {time.time() - started:.0f} s")
    simulated_bad = {index for index, problems in verdicts.items() if problems}
    return len(chains) - failed, failed, len(off_chain), simulated_bad


# Bad copies for the self-test

def bad_copy_crossed(source, target):
    """Swap the SI nets of two flops in different chains."""
    modules = read_netlist(source)
    level = Level(modules["xfb_slice"], lambda cell: {"QN", "Y", "GCLK", "H", "L", "rd_out"})
    first = trace_chain(level, "scan_out[0]")
    second = trace_chain(level, "scan_out[1]")
    flop_a = first.flops[len(first.flops) // 2]
    flop_b = second.flops[len(second.flops) // 3]
    with open(source) as handle:
        text = handle.read()
    net_a = instance_pin(text, flop_a, "SI")
    net_b = instance_pin(text, flop_b, "SI")
    text = replace_pin(text, flop_a, "SI", net_b)
    text = replace_pin(text, flop_b, "SI", net_a)
    with open(target, "w") as handle:
        handle.write(text)
    return f"SI of {flop_a} (chain 0) and {flop_b} (chain 1) swapped"


def bad_copy_enable(source, target):
    """Tie the scan enable of one flop low."""
    modules = read_netlist(source)
    level = Level(modules["xfb_slice"], lambda cell: {"QN", "Y", "GCLK", "H", "L", "rd_out"})
    chain = trace_chain(level, "scan_out[2]")
    flop = chain.flops[len(chain.flops) // 2]
    with open(source) as handle:
        text = handle.read()
    text = replace_pin(text, flop, "SE", "1'b0")
    with open(target, "w") as handle:
        handle.write(text)
    return f"SE of {flop} (chain 2) tied to 0"


def instance_span(text, instance):
    match = re.search(re.escape(f" {instance}") + r"\s+\(", text)
    if match is None:
        raise CheckError(f"instance {instance} not found for the bad copy")
    start = match.start()
    end = text.find(";", start)
    return start, end


def instance_pin(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    return match.group(1)


def replace_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def self_test(args, primitives, kit_cells):
    work = os.path.join(args.work, "self_test")
    os.makedirs(work, exist_ok=True)
    cases = []

    # Chains 0 and 1 crossed
    crossed = os.path.join(work, "slice_crossed.v")
    cases.append(("crossed", bad_copy_crossed(args.slice, crossed), [crossed], {0, 1}))

    # Scan enable of one flop in chain 2 tied low
    enable = os.path.join(work, "slice_enable.v")
    cases.append(("enable", bad_copy_enable(args.slice, enable), [enable], {2}))

    # Netlist missing
    cases.append(("missing", "netlist file absent", [os.path.join(work, "absent.v")], None))

    # Each case must fail, and the simulation must see exactly its chains
    caught = 0
    for name, description, netlists, expected in cases:
        say(f"self-test {name}: {description}")
        try:
            _, failed, off_chain, simulated_bad = check_level(args, "slice", netlists, os.path.join(work, name),
                                                              primitives, kit_cells)
        except CheckError as error:
            say(f"self-test {name}: ERROR {error}")
            failed = None
            simulated_bad = set()
        if expected is None and failed is None:
            caught += 1
            say(f"self-test {name}: could not run, so it fails as it should")
        elif expected is not None and failed and simulated_bad == expected:
            caught += 1
            say(f"self-test {name}: chains {sorted(expected)} failed in the simulation as they should")
        else:
            wanted = f"chains {sorted(expected)}" if expected else "an error"
            say(f"self-test {name}: MISSED, the simulation flagged chains {sorted(simulated_bad)} where {wanted} "
                "should fail")
    return caught, len(cases)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice", required=True, help="netlist of xfb_slice")
    parser.add_argument("--top", help="netlist of xfb, for --level top")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_sim"))
    parser.add_argument("--self-test", action="store_true", help="run on bad copies of the slice netlist")
    args = parser.parse_args()
    args.slice = os.path.abspath(args.slice)
    args.work = os.path.abspath(args.work)
    started = time.time()

    try:
        primitives, kit_cells = read_kit()
        if args.self_test:
            caught, cases = self_test(args, primitives, kit_cells)
            print(f"scan_shift: self-test {caught} of {cases} bad inputs failed, {time.time() - started:.0f} s")
            return 0 if caught == cases else 1
        if args.level == "top":
            if not args.top:
                raise CheckError("--level top needs --top")
            netlists = [os.path.abspath(args.top), args.slice]
        else:
            netlists = [args.slice]
        work = os.path.join(args.work, args.level)
        passed, failed, off_chain, _ = check_level(args, args.level, netlists, work, primitives, kit_cells)
    except CheckError as error:
        say(f"ERROR {error}")
        print(f"scan_shift: {args.level} could not run, 0 chains passed, {len(LEVELS[args.level]['chains'])} not checked")
        return 1
    extra = f", {off_chain} scan flops on no chain" if off_chain else ""
    print(f"scan_shift: {args.level} {passed} chains passed, {failed} failed{extra}, {time.time() - started:.0f} s")
    return 0 if failed == 0 and off_chain == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
