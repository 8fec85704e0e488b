#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = {"pfl_tile": 4, "pfl_top": 17}
TILE_MODULE = "pfl_tile"
TESTBENCH = os.path.join("tb", "scan", "pfl_scan_tb.sv")
LIBERTY_GROUPS = [("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"),
                  ("AO", "211120", ".gz"), ("OA", "211120", ".gz")]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*|"[^"\n]*")
  | (?P<escaped>\\\S+)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#@*+\-~&|^!?<>/%])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")


class CheckError(Exception):
    """The check cannot run: a missing input, an unreadable netlist or a failed tool."""


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist reading

def tokens(text):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind in ("escaped", "system"):
            kind = "name"
        result.append((kind, value))
    if position != len(text):
        raise CheckError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def constant_bits(text):
    found = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not found:
        width, value = 32, int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    width = int(found.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()]
    digits = found.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Parser:
    """Structural Verilog: modules, declarations, cell instances and assigns.
    Behavioural text (models) is skipped, keeping only the ports."""

    def __init__(self, text, source):
        self.items = tokens(text)
        self.at = 0
        self.source = source

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise CheckError(f"{self.source}: unexpected end of file")
        if expected is not None and value != expected:
            raise CheckError(f"{self.source}: expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take()

    def modules(self, structural):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module(structural)
                found[module.name] = module
            else:
                self.take()
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, direction):
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "unsigned", "tri", "supply0", "supply1"):
            self.take()
        width = self.range()
        while True:
            kind, name = self.peek()
            if kind != "name" or name in DIRECTIONS:
                return
            self.take()
            if width:
                module.widths[name] = width
            if direction:
                module.ports[name] = direction
            if self.peek()[1] == "=":
                self.skip_to(";")
                self.at -= 1
            if self.peek()[1] != ",":
                return
            self.take(",")
            if self.peek()[1] in DIRECTIONS:
                return

    def module(self, structural):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    start = self.at
                    self.declaration(module, value)
                    module.port_order += [name for kind_, name in self.items[start:self.at]
                                          if kind_ == "name" and name in module.ports]
                elif kind == "name":
                    module.port_order.append(self.take())
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
                self.skip_to(";")
            elif value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module, None)
                self.skip_to(";")
            elif structural and value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif structural and kind == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(module)
            elif structural:
                raise CheckError(f"{self.source}: unexpected {value!r} in module {module.name}")
            else:
                self.take()

    def balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def instance(self, module):
        cell = self.take()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def expression(self):
        """An expression as a list of parts: ('name', id, range or index) or ('const', bits)."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            while True:
                parts += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        if kind == "number":
            self.take()
            return [("const", constant_bits(value))]
        if kind != "name":
            raise CheckError(f"{self.source}: unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [("name", value, (high, low))]
            self.take("]")
            return [("name", value, high)]
        return [("name", value, None)]


def bits_of(module, parts):
    bits = []
    for part in parts:
        if part[0] == "const":
            bits += part[1]
            continue
        _, name, select = part
        if select is None:
            width = module.widths.get(name)
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        elif isinstance(select, tuple):
            high, low = select
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(f"{name}[{select}]")
    return bits


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path, structural):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return Parser(text, path).modules(structural)


# Connectivity of one netlist module

class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            left_bits, right_bits = bits_of(module, left), bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.missing = set()
        for name, (cell, pins) in module.instances.items():
            model = library.get(cell)
            if model is None:
                self.missing.add(cell)
                continue
            for pin, parts in pins.items():
                if parts is None:
                    continue
                pin_bits = port_bits(model, pin)
                net_bits = bits_of(module, parts)
                if len(pin_bits) != len(net_bits):
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(net_bits)} bits for {len(pin_bits)}")
                direction = model.ports.get(pin)
                if direction is None:
                    raise CheckError(f"{module.name}: cell {cell} has no pin {pin}")
                for pin_bit, net in zip(pin_bits, net_bits):
                    net = self.find(net)
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "input":
                        self.loads[net].append((name, pin_bit))
        self.port_net = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                self.port_net[bit] = self.find(bit)
        self.net_port = defaultdict(list)
        for bit, net in self.port_net.items():
            if module.ports[re.sub(r"\[\d+\]$", "", bit)] == "output":
                self.net_port[net].append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Keep port names as the representatives
            if b in self.module.ports or re.sub(r"\[\d+\]$", "", b) in self.module.ports:
                a, b = b, a
            self.alias[b] = a

    def cell(self, instance):
        return self.module.instances[instance][0]

    def forward(self, net, block_cell):
        """Chain steps reachable from a net through buffers and inverters:
        a scan input, a block's scan_in pin or an output port, each with the inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.net_port.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif cell == block_cell and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inverted))
                elif PASS_CELL.match(cell) and pin == "A":
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        frontier.append((output, inverted ^ bool(INVERTER.match(cell))))
        return found


def trace_chain(connectivity, chain, block_cell=None, block_chains=None):
    """Follow chain k from scan_in[k] to scan_out[k]. Returns the segments, the flop count and the inversion."""
    net = connectivity.port_net.get(f"scan_in[{chain}]")
    if net is None:
        raise CheckError(f"{connectivity.module.name} has no port scan_in[{chain}]")
    segments = []
    own = 0
    length = 0
    inverted = 0
    visited = set()
    where = f"scan_in[{chain}]"
    while True:
        steps = connectivity.forward(net, block_cell)
        if len(steps) != 1:
            listed = ", ".join(f"{kind} {name}" for kind, name, _ in steps[:4])
            problem = "ends" if not steps else f"forks to {len(steps)} places ({listed})"
            return None, f"chain {chain} {problem} after {where}"
        kind, name, through = steps[0]
        inverted ^= through
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"chain {chain} reaches {name} after {where}"
            break
        if name in visited:
            return None, f"chain {chain} loops at {name}"
        visited.add(name)
        if kind == "flop":
            own += 1
            length += 1
            inverted ^= 1
            net = connectivity.pin_net.get((name, "QN"))
            where = name
        else:
            instance, pin = name
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            if own:
                segments.append(("flops", own))
                own = 0
            inner_length, inner_inverted = block_chains[inner]
            segments.append(("block", instance, inner, inner_length))
            length += inner_length
            inverted ^= inner_inverted
            net = connectivity.pin_net.get((instance, f"scan_out[{inner}]"))
            where = f"{instance} scan_out[{inner}]"
        if net is None:
            return None, f"chain {chain} has nothing connected after {where}"
    if own:
        segments.append(("flops", own))
    return {"segments": segments, "length": length, "inverted": inverted}, None


# Cell models

def liberty_files():
    nldm = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date, suffix in LIBERTY_GROUPS:
            path = os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib{suffix}")
            if not os.path.exists(path):
                raise CheckError(f"Liberty file {path} not found")
            files.append(path)
    return files


def build_cell_models(out):
    """Write the kit cells' behaviour from Liberty. Clock gates are left out by the reader."""
    target = os.path.join(out, "cells.v")
    libraries = liberty_files()
    if os.path.exists(target) and os.path.getmtime(target) > max(os.path.getmtime(p) for p in libraries):
        return target
    yosys = shutil.which("yosys")
    if yosys is None:
        raise CheckError("yosys not found, which writes the cell models from Liberty")
    commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
    commands += f"write_verilog -noattr {target}.tmp"
    say("writing the cell models from Liberty")
    result = subprocess.run([yosys, "-q", "-p", commands], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"yosys failed: {result.stderr.strip()[-500:]}")
    os.replace(f"{target}.tmp", target)
    return target


def project_models(design):
    models = sorted(glob.glob(os.path.join(ROOT, "rtl", "sim", "*.v")))
    for macro in design.get("macros", []):
        if "model" in macro:
            path = os.path.join(ROOT, macro["model"])
            if path not in models:
                models.append(path)
    return models


def write_physical_stubs(out, level, cells):
    path = os.path.join(out, f"{level}_physical_cells.v")
    with open(path, "w") as stub:
        stub.write("// Physical cells without signal pins, written by scripts/scan_shift.py\n")
        for cell in sorted(cells):
            stub.write(f"module {cell};\nendmodule\n")
    return path


# Simulation

def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} did not finish within {timeout} s (log {log})")
    return result.returncode


def simulate(level, netlists, models, chains, out, args):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")
    testbench = os.path.join(ROOT, TESTBENCH)
    if not os.path.exists(testbench):
        raise CheckError(f"{TESTBENCH} not found")
    work = os.path.join(out, level)
    os.makedirs(work, exist_ok=True)
    defines = [f"-DSCAN_CHAINS={len(chains)}"] + (["-DSCAN_TOP"] if level == "pfl_top" else [])
    command = [verilator, "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "--top-module", "pfl_scan_tb", "-j", str(args.jobs),
               "-Mdir", os.path.join(work, "obj"), "-o", "scan_sim", *defines,
               *models, *netlists, testbench]
    build_log = os.path.join(work, "build.log")
    say(f"{level}: building the simulation ({', '.join(os.path.relpath(n, ROOT) for n in netlists)})")
    started = time.time()
    if run(command, build_log, args.timeout) != 0:
        tail = open(build_log).read().splitlines()[-15:]
        raise CheckError(f"{level}: the simulation did not build (log {build_log}):\n  " + "\n  ".join(tail))
    say(f"{level}: built in {time.time() - started:.0f} s")

    plusargs = [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['inverted']}"]
    sim_log = os.path.join(work, "shift.log")
    started = time.time()
    code = run([os.path.join(work, "obj", "scan_sim"), *plusargs], sim_log, args.timeout)
    lines = open(sim_log).read().splitlines()
    for line in lines:
        if line.startswith("scan:"):
            say(f"{level}: {line[5:].strip()}")
    verdict = [line for line in lines if line.startswith("SCAN ")]
    say(f"{level}: simulated in {time.time() - started:.0f} s")
    if code != 0 and not verdict:
        raise CheckError(f"{level}: the simulation stopped with code {code} (log {sim_log})")
    if not verdict or verdict[-1] not in ("SCAN PASS", "SCAN FAIL"):
        raise CheckError(f"{level}: the simulation gave no verdict (log {sim_log})")
    return verdict[-1] == "SCAN PASS" and code == 0


def describe(chain):
    parts = []
    for segment in chain["segments"]:
        if segment[0] == "flops":
            parts.append(f"{segment[1]} own flops")
        else:
            parts.append(f"{segment[1]} chain {segment[2]} ({segment[3]})")
    return ", ".join(parts)


def check_level(level, netlists, library, models, out, args, block_chains=None, shift=True):
    """Trace every chain of a level and shift a pattern through it. Returns (passed, chain lengths)."""
    path = netlists[-1]
    modules = read_verilog(path, structural=True)
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    module = modules[level]
    if level == "pfl_top":
        library = dict(library)
        library[TILE_MODULE] = block_chains["module"]
    connectivity = Connectivity(module, library)
    physical = {cell for cell in connectivity.missing if PHYSICAL.match(cell)}
    unknown = connectivity.missing - physical
    if unknown:
        raise CheckError(f"{level}: no model for cells {sorted(unknown)[:8]}")
    flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    width = module.widths.get("scan_in")
    count = (abs(width[0] - width[1]) + 1) if width else 0
    say(f"{level}: {len(module.instances)} instances, {len(flops)} scan flops, {count} chains in {os.path.relpath(path, ROOT)}")
    if count != CHAIN_COUNT[level]:
        say(f"{level}: FAIL the netlist has {count} chains, the specification {CHAIN_COUNT[level]}")
        return False, None

    chains = []
    faults = []
    for index in range(count):
        chain, fault = trace_chain(connectivity, index, TILE_MODULE if level == "pfl_top" else None,
                                   block_chains["chains"] if block_chains else None)
        if fault:
            faults.append(fault)
            continue
        if chain["length"] == 0:
            faults.append(f"chain {index} holds no flop")
            continue
        chains.append(chain)
        say(f"{level}: chain {index}: {chain['length']} flops, "
            f"{'inverting' if chain['inverted'] else 'not inverting'} ({describe(chain)})")
    for fault in faults:
        say(f"{level}: FAIL {fault}")
    if faults:
        return False, None
    on_chains = sum(segment[1] for chain in chains for segment in chain["segments"] if segment[0] == "flops")
    if on_chains != len(flops):
        say(f"{level}: note {len(flops) - on_chains} scan flops lie on no chain")

    lengths = [(chain["length"], chain["inverted"]) for chain in chains]
    if block_chains:
        physical |= block_chains["physical"]
    result = {"module": module, "chains": lengths, "physical": physical}
    if not shift:
        return True, result
    if physical:
        models = models + [write_physical_stubs(out, level, physical)]
    passed = simulate(level, netlists, models, chains, out, args)
    return passed, result


def latest_stage_file(level, extension="v"):
    """The level's file from its last finished stage, as a path below the project's root."""
    for stage in ("6_final", "3_place"):
        path = os.path.join("build", level, f"{stage}.{extension}")
        if os.path.exists(os.path.join(ROOT, path)):
            return path
    return os.path.join("build", level, f"6_final.{extension}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every chain shifts, 1 a chain is broken or shifts wrongly, 2 the check could not run.")
    parser.add_argument("--tile", help="stitched netlist of pfl_tile (default: its final, else its placed netlist)")
    parser.add_argument("--top", help="stitched netlist of pfl_top (default: its final, else its placed netlist)")
    parser.add_argument("--levels", default="pfl_tile,pfl_top", help="levels to check, comma separated")
    parser.add_argument("--top-design", default="designs/pfl_top.json", help="design description with the macro models")
    parser.add_argument("--out", default="build/checks/scan", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each build and each simulation")
    args = parser.parse_args()
    levels = [level for level in args.levels.split(",") if level]
    if not levels or any(level not in CHAIN_COUNT for level in levels):
        parser.error(f"levels are {', '.join(CHAIN_COUNT)}")

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    tile_netlist = os.path.abspath(args.tile or os.path.join(ROOT, latest_stage_file("pfl_tile")))
    top_netlist = os.path.abspath(args.top or os.path.join(ROOT, latest_stage_file("pfl_top")))
    failed = []
    try:
        with open(os.path.join(ROOT, args.top_design)) as handle:
            design = json.load(handle)
        models = [build_cell_models(out)] + project_models(design)
        library = {}
        for path in models:
            library.update(read_verilog(path, structural=False))
        # The tile is traced and shifted first: the top's chains pass through its instances
        passed, tile = check_level("pfl_tile", [tile_netlist], library, models, out, args,
                                   shift="pfl_tile" in levels)
        if "pfl_tile" in levels and not passed:
            failed.append("pfl_tile")
        if "pfl_top" in levels:
            if tile is None:
                raise CheckError("the tile's chains could not be traced, and the top's pass through them")
            passed, _ = check_level("pfl_top", [tile_netlist, top_netlist], library, models, out, args, tile)
            if not passed:
                failed.append("pfl_top")
    except CheckError as error:
        say(f"ERROR the check could not run: {error}")
        return 2
    if failed:
        say(f"SCAN SHIFT FAIL: {', '.join(failed)}")
        return 1
    say(f"SCAN SHIFT PASS: {', '.join(levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
