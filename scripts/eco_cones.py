#!/usr/bin/env python3
"""Fan-in cones of changed registers for a functional ECO"""

import argparse
import gzip
import re
import sys
from collections import Counter

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|\b(?P<attribute>direction|function|clock_gating_integrated_cell)\s*:\s*"?(?P<value>[^";]*?)"?\s*;')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])", re.S)
TCL_PLAIN = re.compile(r"^[A-Za-z0-9_.:/-]+$")
MAX_DEPTH = 2000


class NetlistError(Exception):
    pass


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def pins(self, direction):
        return sorted(pin for pin, value in self.directions.items() if value == direction)

    def combinational(self):
        outputs = self.pins("output")
        return not self.sequential and bool(outputs) and all(pin in self.functions for pin in outputs)

    def kind(self):
        inputs = self.pins("input")
        outputs = self.pins("output")
        if not inputs:
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions[outputs[0]].replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "gate"


# Tokens of the lines that open or close a group or give a pin's direction or function. The tables,
# which are most of a file, hold none of these.
def liberty_tokens(text):
    for line in text.splitlines():
        if "{" in line or "}" in line or "direction" in line or "function" in line or "clock_gating" in line:
            yield from LIBERTY_TOKEN.finditer(line)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = LIBERTY_COMMENT.sub(" ", source.read())
    stack = []
    cell = None
    pin = None
    for match in liberty_tokens(text):
        if match.group("close"):
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            continue
        if match.group("group"):
            group = match.group("group")
            parent = stack[-1] if stack else None
            if group == "cell" and parent == "library":
                cell = LibertyCell(match.group("args").strip().strip('"'))
                cells[cell.name] = cell
                stack.append("cell")
            elif group in ("pin", "bus") and parent == "cell":
                pin = match.group("args").strip().strip('"')
                stack.append(group)
            elif group in SEQUENTIAL_GROUPS and parent == "cell":
                cell.sequential = True
                stack.append(group)
            else:
                stack.append(group)
            continue
        name, value = match.group("attribute"), match.group("value").strip()
        if cell is None:
            continue
        if name == "clock_gating_integrated_cell" and stack[-1] == "cell":
            cell.sequential = True
        elif pin is not None and stack[-1] in ("pin", "bus"):
            if name == "direction":
                cell.directions[pin] = value
            elif name == "function":
                cell.functions[pin] = value
    if stack:
        raise NetlistError(f"{path}: {len(stack)} groups left open")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = []
        self.aliases = {}


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
            position = match.end()
            if match.group("skip"):
                continue
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            elif kind == "number":
                value = value.replace(" ", "")
            self.tokens.append((kind, value))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and value != expected and kind != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def module(self, top):
        netlist = None
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            name = self.take("name")
            if top is not None and name != top:
                self.skip_to("endmodule")
                continue
            if netlist is not None:
                raise NetlistError(f"{self.path}: more than one module; name the top")
            netlist = Netlist()
            netlist.name = name
            self.body(netlist)
        if netlist is None:
            raise NetlistError(f"{self.path}: no module {top or ''}".rstrip())
        return netlist

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take("number"))
        self.take(":")
        lsb = int(self.take("number"))
        self.take("]")
        return msb, lsb

    def body(self, netlist):
        if self.peek()[1] == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = self.range()
                while True:
                    name = self.take("name")
                    if bits is not None:
                        netlist.ranges[name] = bits
                    if word == "input":
                        netlist.inputs.add(name)
                    elif word == "output":
                        netlist.outputs.add(name)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, value in zip(left, right):
                    netlist.aliases[target] = value
            else:
                instance = Instance(word, None)
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on {word} are not read")
                instance.name = self.take("name")
                self.take("(")
                while self.peek()[1] != ")":
                    if self.take() != ".":
                        raise NetlistError(f"{self.path}: {instance.name} is connected by position")
                    pin = self.take("name")
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(netlist)
                    self.take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances.append(instance)

    # Bits of an expression, most significant first; constants as 1'b0 and 1'b1
    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", value)
            if not match:
                raise NetlistError(f"{self.path}: unsized constant {value}")
            width = int(match.group(1) or 32)
            number = int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take("number"))
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take("number"))
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path, top=None):
    with open(path) as source:
        text = source.read()
    netlist = Parser(text, path).module(top)
    print(f"cones: {path}: module {netlist.name}, {len(netlist.instances)} instances")
    return netlist


def port_bits(netlist, names):
    bits = set()
    for name in names:
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            bits.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            bits.add(name)
    return bits


def tcl_word(text):
    if TCL_PLAIN.match(text):
        return text
    if any(character in text for character in "{}\\\n"):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Cones:
    """The cones of the target registers' data pins, back to register outputs, ports and constants."""

    def __init__(self, netlist, cells, pattern, data_pin):
        self.netlist = netlist
        self.cells = cells
        self.data_pin = data_pin
        self.inputs = port_bits(netlist, netlist.inputs)

        for instance in netlist.instances:
            if instance.master not in cells:
                raise NetlistError(f"no Liberty cell for {instance.master} ({instance.name})")

        # Driver of every net
        self.drivers = {}
        for instance in netlist.instances:
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if cell.directions.get(pin.split("[")[0]) != "output":
                    continue
                net = self.resolve(net)
                if net in self.drivers or net in self.inputs:
                    raise NetlistError(f"net {net} has more than one driver")
                self.drivers[net] = (instance, pin)

        self.targets = [instance for instance in netlist.instances if re.fullmatch(pattern, instance.name)]
        for target in self.targets:
            if not cells[target.master].sequential:
                raise NetlistError(f"{target.name} ({target.master}) is not a register")
            if data_pin not in target.pins:
                raise NetlistError(f"{target.name} has no connection on {data_pin}")

        self.cone_cells = []
        self.cone_names = set()
        self.cone_nets = set()
        self.sources = {}
        self.visited = set()
        for target in self.targets:
            self.visit(self.resolve(target.pins[data_pin]), [target.name])

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    # Depth first from a net to its leaves; cells are listed after the cells that feed them
    def visit(self, net, path):
        if net in self.visited:
            return
        self.visited.add(net)
        if net in ("1'b0", "1'b1"):
            self.sources[net] = ("constant", net, "")
            return
        if net in self.inputs:
            self.sources[net] = ("port", net, "")
            return
        if net not in self.drivers:
            raise NetlistError(f"net {net} has no driver (from {' <- '.join(path)})")
        instance, pin = self.drivers[net]
        cell = self.cells[instance.master]
        if not cell.combinational():
            self.sources[net] = ("register" if cell.sequential else "block", instance.name, pin)
            return
        self.cone_nets.add(net)
        if len(path) > MAX_DEPTH:
            raise NetlistError(f"cone deeper than {MAX_DEPTH} cells at {instance.name}")
        for input_pin in cell.pins("input"):
            if input_pin not in instance.pins:
                raise NetlistError(f"{instance.name} ({instance.master}) has no connection on {input_pin}")
            self.visit(self.resolve(instance.pins[input_pin]), path + [instance.name])
        if instance.name not in self.cone_names:
            self.cone_names.add(instance.name)
            self.cone_cells.append(instance)

    def write(self, path, title):
        local = {}
        for number, net in enumerate(sorted(self.sources, key=natural_key), 1):
            local[net] = f"s{number}"
        for number, net in enumerate(sorted(self.cone_nets, key=natural_key), 1):
            local[net] = f"n{number}"

        lines = [f"# {title}"]
        lines.append("# source LOCAL KIND INSTANCE_OR_PORT PIN ORIGINAL_NET")
        for net in sorted(self.sources, key=natural_key):
            kind, owner, pin = self.sources[net]
            lines.append(f"source {local[net]} {kind} {tcl_word(owner)} {tcl_word(pin) if pin else '{}'} {tcl_word(net)}")
        lines.append("# cell LOCAL MASTER KIND ORIGINAL_NAME {PIN LOCAL_NET ...}, each after the cells that feed it")
        for number, instance in enumerate(self.cone_cells, 1):
            cell = self.cells[instance.master]
            connections = []
            for pin in cell.pins("input") + cell.pins("output"):
                net = self.resolve(instance.pins.get(pin, ""))
                if net in local:
                    connections += [pin, local[net]]
            lines.append(f"cell g{number} {instance.master} {cell.kind()} {tcl_word(instance.name)} "
                         f"{{{' '.join(connections)}}}")
        lines.append("# drive REGISTER PIN LOCAL_NET")
        for target in self.targets:
            net = self.resolve(target.pins[self.data_pin])
            lines.append(f"drive {tcl_word(target.name)} {self.data_pin} {local[net]}")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def summary(self):
        kinds = Counter(self.cells[instance.master].kind() for instance in self.cone_cells)
        masters = Counter(instance.master for instance in self.cone_cells)
        sources = Counter(kind for kind, _, _ in self.sources.values())
        lines = [f"cones: {len(self.targets)} registers, {len(self.cone_cells)} cells, "
                 f"{len(self.cone_nets)} nets, {len(self.sources)} leaves"]
        lines.append("cones: cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        lines.append("cones: cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
        lines.append("cones: leaves by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sources.items())))
        return lines


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    sys.setrecursionlimit(4 * MAX_DEPTH)
    parser = argparse.ArgumentParser(
        description="Write the fan-in cones of registers' data pins, from a flat netlist, as a Tcl-readable list.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--liberty", action="append", default=[], required=True,
                        help="Liberty file (gzip allowed), for every master of the netlist")
    parser.add_argument("--registers", required=True, help="regular expression that matches the whole register name")
    parser.add_argument("--expect", type=int, help="number of registers that must match")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--top", help="module, where the file holds several")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        print(f"cones: {len(cells)} Liberty cells from {len(args.liberty)} files")
        netlist = read_netlist(args.netlist, args.top)
        cones = Cones(netlist, cells, args.registers, args.data_pin)
        if not cones.targets:
            raise NetlistError(f"no register matches {args.registers}")
        if args.expect is not None and len(cones.targets) != args.expect:
            raise NetlistError(f"{len(cones.targets)} registers match {args.registers}, not {args.expect}")
        constants = [net for net, (kind, _, _) in cones.sources.items() if kind == "constant"]
        if constants:
            raise NetlistError(f"the cones reach the constants {constants}, which need tie cells in the netlist")
        cones.write(args.output, f"Fan-in cones of {len(cones.targets)} registers of {netlist.name}, "
                                 f"from {args.netlist}")
    except (NetlistError, OSError) as error:
        print(f"cones: error: {error}")
        return 1
    for line in cones.summary():
        print(line)
    print(f"cones: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
