#!/usr/bin/env python3
"""Pins of a block's LEF and Liberty views against an earlier release's"""

import argparse
import re
import sys

LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_END = re.compile(r"^\s*END\s+(\S+)")
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)\s*;")
LEF_USE = re.compile(r"^\s*USE\s+(\w+)\s*;")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
LEF_RECT = re.compile(r"^\s*RECT\s+([-\d.\s]+);")
LIBERTY_GROUP = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")


class ViewError(Exception):
    """A view that cannot be read."""


def say(text):
    print(f"view_pins: {text}", flush=True)


def lef_pins(path, macro):
    """{pin: (direction, use, shapes)} of one macro, each shape a (layer, rectangle) pair."""
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                inside = words[1] == macro
                continue
            if not inside:
                continue
            match = LEF_PIN.match(line)
            if match and pin is None:
                pin = match.group(1)
                pins[pin] = ["", "", []]
                continue
            if pin is None:
                if LEF_END.match(line) and LEF_END.match(line).group(1) == macro:
                    inside = False
                continue
            match = LEF_END.match(line)
            if match and match.group(1) == pin:
                pins[pin][2].sort()
                pins[pin] = tuple(pins[pin][:2]) + (tuple(pins[pin][2]),)
                pin = None
                continue
            for rule, slot in ((LEF_DIRECTION, 0), (LEF_USE, 1)):
                match = rule.match(line)
                if match:
                    pins[pin][slot] = match.group(1)
            match = LEF_LAYER.match(line)
            if match:
                layer = match.group(1)
            match = LEF_RECT.match(line)
            if match:
                corners = tuple(round(float(value), 4) for value in match.group(1).split())
                pins[pin][2].append((layer, corners))
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} of {macro} has no END")
    if not pins:
        raise ViewError(f"{path}: no pins of a macro {macro}")
    return pins


def liberty_pins(path, cell):
    """{pin or bus: direction} of one cell."""
    pins = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                inside = match.group(1) == cell
                current = None
                continue
            if not inside:
                continue
            match = LIBERTY_GROUP.match(line)
            if match:
                current = f"{match.group(1)} {match.group(2)}"
                pins[current] = ""
                continue
            match = LIBERTY_DIRECTION.match(line)
            if match and current is not None and not pins[current]:
                pins[current] = match.group(1)
    if not pins:
        raise ViewError(f"{path}: no pins of a cell {cell}")
    return pins


def compare(kind, before, after):
    """Lines naming each pin that was added, removed or changed."""
    lines = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            lines.append(f"{kind}: {name} is gone")
        elif name not in before:
            lines.append(f"{kind}: {name} is new")
        elif before[name] != after[name]:
            lines.append(f"{kind}: {name} changed from {before[name]} to {after[name]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cell")
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"), action="append", default=[])
    parser.add_argument("--liberty", nargs=2, metavar=("BEFORE", "AFTER"), action="append", default=[])
    args = parser.parse_args()
    if not args.lef and not args.liberty:
        parser.error("name at least one pair of views")

    differences = []
    try:
        for before, after in args.lef:
            old, new = lef_pins(before, args.cell), lef_pins(after, args.cell)
            say(f"{after}: {len(new)} pins against {len(old)} in {before}")
            differences += compare(after, old, new)
        for before, after in args.liberty:
            old, new = liberty_pins(before, args.cell), liberty_pins(after, args.cell)
            say(f"{after}: {len(new)} pins and buses against {len(old)} in {before}")
            differences += compare(after, old, new)
    except (OSError, ViewError) as error:
        say(f"ERROR {error}")
        return 2

    for line in differences[:40]:
        say(line)
    if differences:
        say(f"FAIL {len(differences)} pins differ")
        return 1
    say("PASS every pin is kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
