#!/usr/bin/env python3
"""Cell counts by class"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

CLASSES = [
    ("port buffers", r"^(input|output|port_buffer)\d"),
    ("clock tree", r"^(clkbuf|clkload|clone_clk|cts)"),
    ("slew, load and length repair", r"^(load_slew|max_length|split|wire|max_cap|fanout)\d"),
    ("setup repair", r"^(rebuffer|remap|gate_clone|clone|sizeup|buffer)\d"),
    ("hold, functional", None),
    ("hold, shift", None),
]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_macro_sizes(lef_paths):
    """Width and height of each LEF macro in um"""
    sizes = {}
    for path in lef_paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_text(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_leakage(lib_paths):
    """Leakage of each cell in nW, the mean over its leakage states"""
    scale_by_unit = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}
    leakage = {}
    for path in lib_paths:
        text = read_text(path)
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in scale_by_unit:
            raise SystemExit(f"cell_classes: {path} has no leakage unit that this script knows")
        scale = scale_by_unit[unit.group(1)]
        for part in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w.]+)", part).group(1)
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*\"?([-\d.eE+]+)", part)]
            single = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", part)
            if values:
                leakage[name] = scale * sum(values) / len(values)
            elif single:
                leakage[name] = scale * float(single.group(1))
    return leakage


def read_def(path):
    """Components {name: master} and, for each net, its pins as (instance, pin)"""
    text = read_text(path)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise SystemExit(f"cell_classes: {path} lacks a COMPONENTS or NETS section")
    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[name.replace("\\", "")] = master
    net_pins = []
    for body in components_split(nets.group(1)):
        connections = re.split(r"\s\+\s", body)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        net_pins.append([pin for pin in pins if pin[0] != "PIN"])
    return masters, net_pins


def components_split(section):
    return [part for part in re.split(r"^\s*-\s", section, flags=re.M) if part.strip()]


def hold_kinds(masters, net_pins):
    """Split hold buffers into those that reach only scan inputs and the rest"""
    driven = {}
    output_pins = {"Y", "Q", "QN", "GCLK"}
    for pins in net_pins:
        drivers = [inst for inst, pin in pins if pin in output_pins]
        loads = [(inst, pin) for inst, pin in pins if pin not in output_pins]
        for driver in drivers:
            driven[driver] = loads
    kinds = {}
    for name in masters:
        if not re.match(r"^hold\d", name):
            continue
        ends = set()
        frontier = [name]
        seen = set()
        while frontier:
            inst = frontier.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in driven.get(inst, []):
                if re.match(r"^hold\d", load):
                    frontier.append(load)
                else:
                    ends.add(pin)
        kinds[name] = "hold, shift" if ends and ends <= {"SI"} else "hold, functional"
    return kinds


def read_power(path, masters):
    """Internal, switching and leakage power of each instance in uW, from the sign-off's instance table"""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ["instance", "internal_w", "switching_w", "leakage_w"]
        if any(column not in header for column in needed):
            raise SystemExit(f"cell_classes: {path} lacks one of the columns {needed}")
        index = [header.index(column) for column in needed]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"cell_classes: {path} line {number} has {len(fields)} fields, not {len(header)}")
            name = fields[index[0]].replace("\\", "")
            if name not in masters:
                raise SystemExit(f"cell_classes: {path} line {number} names {name}, which the DEF does not hold")
            try:
                power[name] = tuple(1e6 * float(fields[column]) for column in index[1:])
            except ValueError:
                raise SystemExit(f"cell_classes: {path} line {number} has a power that is not a number")
    return power


def classify(name, master, hold):
    if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        return "taps and fill"
    if re.match(r"^(TIEHI|TIELO)", master):
        return "tie cells"
    if name in hold:
        return hold[name]
    for label, pattern in CLASSES:
        if pattern and re.match(pattern, name):
            return label
    return "synthesis and scan"


def main():
    parser = argparse.ArgumentParser(description="Count a layout's cells by the step that added them")
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for areas")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, for leakage")
    parser.add_argument("--power", help="the sign-off's instance power table (power/instances.tsv), for power by class")
    parser.add_argument("--output", help="write the table here too")
    args = parser.parse_args()

    print(f"cell_classes: reading {args.def_file}")
    masters, net_pins = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    leakage = read_leakage(args.liberty) if args.liberty else {}
    hold = hold_kinds(masters, net_pins)
    power = read_power(args.power, masters) if args.power else None

    count = defaultdict(int)
    area = defaultdict(float)
    leak = defaultdict(float)
    dynamic = defaultdict(lambda: [0.0, 0.0, 0.0])
    missing = set()
    for name, master in masters.items():
        if master not in sizes:
            missing.add(master)
            continue
        if re.match(r"^(pfl_tile|fakeregfile)", master):
            continue
        label = classify(name, master, hold)
        count[label] += 1
        width, height = sizes[master]
        area[label] += width * height
        if power is not None:
            if name not in power:
                raise SystemExit(f"cell_classes: the power table has no line for {name}")
            for column, value in enumerate(power[name]):
                dynamic[label][column] += value
        if leakage:
            if master not in leakage and label != "taps and fill":
                missing.add(master)
            leak[label] += leakage.get(master, 0.0)
    blocks = {master for master in missing if re.match(r"^(pfl_tile|fakeregfile)", master)}
    if missing - blocks:
        raise SystemExit(f"cell_classes: no size or leakage for {sorted(missing - blocks)[:10]}")

    order = ["synthesis and scan", "tie cells", "port buffers", "clock tree", "slew, load and length repair",
             "setup repair", "hold, functional", "hold, shift"]
    lines = [f"{'class':32s} {'cells':>8s} {'area um2':>10s} {'leakage nW':>11s}"]
    for label in order:
        lines.append(f"{label:32s} {count[label]:8d} {area[label]:10.1f} {leak[label]:11.1f}")
    total = sum(count[label] for label in order)
    lines.append(f"{'all but taps and fill':32s} {total:8d} {sum(area[label] for label in order):10.1f} "
                 f"{sum(leak[label] for label in order):11.1f}")
    lines.append(f"{'taps and fill':32s} {count['taps and fill']:8d} {area['taps and fill']:10.1f}")
    if power is not None:
        lines.append("")
        lines.append(f"{'power on the workload, uW':32s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}")
        for label in order + ["taps and fill"]:
            internal, switching, leaking = dynamic[label]
            lines.append(f"{label:32s} {internal:10.1f} {switching:10.1f} {leaking:10.2f} "
                         f"{internal + switching + leaking:10.1f}")
        sums = [sum(dynamic[label][column] for label in order) for column in range(3)]
        lines.append(f"{'all but taps and fill':32s} {sums[0]:10.1f} {sums[1]:10.1f} {sums[2]:10.2f} {sum(sums):10.1f}")
    for line in lines:
        print(line)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
