#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# Floorplan targets of each level
TARGETS = {
    "pfl_tile": {
        "die_aspect": 1.5,
        "aspect_tolerance": 0.01,
        "core_utilization": 0.64,
        "max_placed_utilization": 0.85,
        "port_edge": "S",
        "middle_ports": ["clk", "scan_en", "scan_in", "scan_out"],
        "middle_tolerance": 0.15,
        "supply_pin_layer": "M6",
        "scan_chains": 4,
    },
    "pfl_top": {
        "die_size": (440.0, 200.0),
        "size_tolerance": 0.15,
        "tile_count": 8,
        "sram_count": 24,
        "max_tile_channel": 10.0,
        "sram_channel": (16.0, 20.0),
        "port_edges": {
            "W": ["clk", "rst_n", "trk_", "calo_"],
            "E": ["cand_"],
            "N": ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata",
                  "prdata", "pready", "pslverr"],
            "S": ["scan_", "test_mode"],
        },
        "max_bump_pitch": 40.0,
        "tile_top_layer": "M6",
        "scan_chains": 17,
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """An input is missing or unreadable, so the check cannot run."""


def unescape(name):
    return name.replace("\\", "")


# Tcl settings: "set NAME VALUE" at the start of a line, VALUE one Tcl word
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"settings: {error}")
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.MULTILINE):
        position = match.end()
        if text[position] == "{":
            depth = 0
            for index in range(position, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            settings[match.group(1)] = text[position + 1:index]
        else:
            settings[match.group(1)] = text[position:].split("\n", 1)[0].strip()
    return settings


def tcl_words(text):
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_lefs(paths):
    macros = {"__sites__": {}}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"LEF: {error}")
        macro = pin = site = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site:
                macros["__sites__"][site] = (float(words[1]), float(words[3]))
                site = None
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}, "class": "", "layers": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
    return macros


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"DEF: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.DOTALL)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        pin = {"net": unescape(net), "use": use.group(1) if use else "SIGNAL",
               "direction": direction.group(1) if direction else "", "layer": None}
        if layer and place:
            x = int(place.group(2)) / units
            y = int(place.group(3)) / units
            pin.update(layer=layer.group(1), x=x, y=y)
        pins[unescape(name)] = pin

    nets = {}
    for entry in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.DOTALL)
        if not found:
            continue
        name, rest = found.groups()
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                       if not re.match(r"-?\d+$", a)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
        nets[unescape(name)] = {"connections": connections, "layers": layers}

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                      text, re.MULTILINE)
    return {"units": units, "die": die, "components": components, "pins": pins,
            "nets": nets, "rows": rows}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(distances, key=distances.get)


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer or "")
    return int(found.group(1)) if found else None


def inst_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def signal_port_groups(settings_value):
    words = tcl_words(settings_value)
    return [(words[i], tcl_words(words[i + 2])) for i in range(0, len(words), 3)]


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    """Loads and drivers of the DEF's nets, with buffer chains passed through."""

    def __init__(self, design, macros):
        self.components = design["components"]
        self.loads = defaultdict(list)
        self.output_net = {}
        self.pin_net = {}
        for net_name, net in design["nets"].items():
            for inst, pin in net["connections"]:
                if inst == "PIN" or inst not in self.components:
                    continue
                self.pin_net[(inst, pin)] = net_name
                master = macros.get(self.components[inst]["master"], {})
                if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    self.output_net.setdefault(inst, net_name)
                else:
                    self.loads[net_name].append((inst, pin))
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def output_net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def reach(self, net):
        """Nets behind buffer and inverter chains, and the loads on all of them."""
        frontier = [net]
        seen = set()
        loads = []
        while frontier:
            following = []
            for current in frontier:
                if current in seen or current is None:
                    continue
                seen.add(current)
                for inst, pin in self.loads.get(current, []):
                    if re.match(r"^(BUF|INV|HB)", self.components[inst]["master"]):
                        following.append(self.output_net.get(inst))
                    else:
                        loads.append((inst, pin))
            frontier = following
        return seen, loads


# Scan chains: follow each chain from its head net through SI and QN pins to its port
def trace_chains(netlist, heads):
    chains = {}
    for tail_port, head_net in heads.items():
        order = []
        net = head_net
        visited = set()
        while True:
            _, loads = netlist.reach(net)
            flops = [inst for inst, pin in loads
                     if pin == "SI" and SCAN_FLOP.match(netlist.components[inst]["master"])]
            if len(flops) != 1 or flops[0] in visited:
                break
            flop = flops[0]
            visited.add(flop)
            order.append(flop)
            net = netlist.output_net.get(flop)
            if net is None:
                break
        ends = net is not None and netlist.port_net.get(tail_port) in netlist.reach(net)[0]
        chains[tail_port] = {"flops": order, "ends_at_port": ends}
    return chains


def check_scan(report, design, netlist, settings, heads, sync_patterns, domains=None, entries=None):
    components = design["components"]
    chains = trace_chains(netlist, heads)
    for port, flop in (entries or {}).items():
        if port in chains:
            chains[port]["flops"].insert(0, flop)
    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"])]
    excluded = tcl_words(settings.get("scan_exclude", ""))
    unswapped = [name for name in plain
                 if not any(re.fullmatch(p.replace("*", ".*"), name) for p in excluded)]
    report.check("scan.swapped", not unswapped,
                 f"{len(scan_flops)} scan flops, {len(unswapped)} plain flops left"
                 + (f" (first {unswapped[0]})" if unswapped else ""))

    broken = [port for port, chain in chains.items() if not chain["ends_at_port"]]
    report.check("scan.chains_complete", not broken,
                 f"{len(chains)} chains traced from head to scan-out port"
                 + (f", broken: {', '.join(sorted(broken))}" if broken else ""))

    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    missing = scan_flops - set(on_chains)
    twice = len(on_chains) - len(set(on_chains))
    report.check("scan.coverage", not missing and twice == 0,
                 f"{len(set(on_chains))} of {len(scan_flops)} scan flops on a chain, {twice} on two")

    groups = domains or {"all": list(chains)}
    for domain, ports in groups.items():
        lengths = [len(chains[port]["flops"]) for port in ports if port in chains]
        if lengths:
            report.check(f"scan.balanced.{domain}", max(lengths) - min(lengths) <= 1,
                         f"chain lengths {min(lengths)} to {max(lengths)} over {len(lengths)} chains")

    bad_ends = []
    for port, chain in chains.items():
        if chain["flops"]:
            last = chain["flops"][-1]
            if any(re.fullmatch(p.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), last)
                   for p in sync_patterns):
                bad_ends.append(f"{port} ends on {last}")
    report.check("scan.no_synchronizer_end", not bad_ends,
                 "no chain ends on a synchronizer first stage" if not bad_ends else "; ".join(bad_ends))
    return chains


def check_layers(report, design, settings, limits):
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_layers = settings.get("signal_layers", "")
    found = re.match(r"(M\d+)-(M\d+)$", signal_layers)
    report.check("layers.settings", bool(found) and found.group(2) == top_layer,
                 f"flow routes signals on {signal_layers}, the limits' top layer is {top_layer}")
    highest = layer_number(top_layer) or 0
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and (layer_number(pin["layer"]) or 99) > highest]
    high_nets = [name for name, net in design["nets"].items()
                 if any(layer_number(layer) > highest for layer in net["layers"])]
    report.check("layers.signals", not high_pins and not high_nets,
                 f"signal pins and wires at or below {top_layer}"
                 + (f"; above it: {(high_pins + high_nets)[:5]}" if high_pins or high_nets else ""))


def check_tile(report, design, macros, settings, limits, target):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check("outline.aspect", abs(aspect - target["die_aspect"]) <= target["aspect_tolerance"] * target["die_aspect"],
                 f"die {width:.3f} x {height:.3f} um, width:height {aspect:.4f} (target {target['die_aspect']})")

    start = float(settings.get("core_utilization", "nan"))
    report.check("utilization.start", math.isclose(start, target["core_utilization"]),
                 f"flow sizes the core at {start} (target {target['core_utilization']})")
    core_area = row_area_of(design, macros["__sites__"])
    cell_area = cell_area_of(design, macros)
    placed = cell_area / core_area if core_area else float("inf")
    report.check("utilization.placed", placed <= target["max_placed_utilization"],
                 f"cells and taps fill {100 * placed:.1f}% of the rows (at most {100 * target['max_placed_utilization']:.0f}%)")

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    unplaced = [name for name, pin in signal_pins.items() if pin["layer"] is None]
    report.check("pins.placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} signal ports placed")
    off_edge = [name for name, pin in signal_pins.items()
                if pin["layer"] is not None and pin_edge(pin, design["die"]) != target["port_edge"]]
    report.check("pins.edge", not off_edge,
                 f"every signal port on the {target['port_edge']} edge" + (f"; not: {off_edge[:5]}" if off_edge else ""))

    # Group order along the edge, west to east, as the settings list them
    groups = signal_port_groups(settings.get("pin_groups", ""))
    group_of = {}
    for index, (_, ports) in enumerate(groups):
        for port in ports:
            group_of[port] = index
    placed_pins = sorted((pin["x"], name) for name, pin in signal_pins.items() if pin["layer"] is not None)
    order = [group_of.get(port_base(name), -1) for _, name in placed_pins]
    ungrouped = [name for (_, name), group in zip(placed_pins, order) if group < 0]
    in_order = all(a <= b for a, b in zip(order, order[1:]))
    report.check("pins.order", in_order and not ungrouped,
                 "port groups run west to east in the order " + ", ".join(g for g, _ in groups)
                 + (f"; ungrouped: {ungrouped[:5]}" if ungrouped else "")
                 + ("" if in_order else "; groups interleave or are out of order"))

    middle = (x0 + x1) / 2
    far = [name for name, pin in signal_pins.items()
           if port_base(name) in target["middle_ports"] and pin["layer"] is not None
           and abs(pin["x"] - middle) > target["middle_tolerance"] * width]
    report.check("pins.middle", not far,
                 f"clock and scan ports within {100 * target['middle_tolerance']:.0f}% of the width from the middle"
                 + (f"; not: {far[:5]}" if far else ""))

    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {pin["layer"] for pin in supply.values()}
    report.check("grid.pins", bool(supply) and layers == {target["supply_pin_layer"]},
                 f"supply pins {sorted(supply)} on {sorted(l for l in layers if l)}")

    check_layers(report, design, settings, limits)
    heads = {f"scan_out[{k}]": design["pins"].get(f"scan_in[{k}]", {}).get("net")
             for k in range(target["scan_chains"])}
    check_scan(report, design, Netlist(design, macros), settings, heads,
               tcl_words(settings.get("scan_sync_first_patterns", "")))


def row_area_of(design, sites):
    area = 0.0
    for site, _, _, count_x, count_y, _, _ in design["rows"]:
        if site not in sites:
            raise CheckError(f"LEF: no site {site}")
        width, height = sites[site]
        area += int(count_x) * width * int(count_y) * height
    return area


def cell_area_of(design, macros):
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"LEF: no macro {component['master']}")
        if macro["class"] != "BLOCK":
            area += macro["size"][0] * macro["size"][1]
    return area


def check_top(report, design, macros, settings, limits, target, bumps):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    goal_w, goal_h = target["die_size"]
    tolerance = target["size_tolerance"]
    report.check("outline.size", abs(width / goal_w - 1) <= tolerance and abs(height / goal_h - 1) <= tolerance,
                 f"die {width:.1f} x {height:.1f} um (about {goal_w:.0f} x {goal_h:.0f})")

    components = design["components"]
    tile_master = settings.get("tile_master", "pfl_tile")
    sram_master = settings.get("sram_master", "fakeregfile_128x64")
    tiles = {n: c for n, c in components.items() if c["master"] == tile_master}
    srams = {n: c for n, c in components.items() if c["master"] == sram_master}
    report.check("macros.count", len(tiles) == target["tile_count"] and len(srams) == target["sram_count"],
                 f"{len(tiles)} tiles, {len(srams)} SRAMs")
    unfixed = [n for n, c in {**tiles, **srams}.items() if c["status"] not in ("FIXED", "FIRM", "PLACED")]
    report.check("macros.placed", not unfixed, f"{len(tiles) + len(srams) - len(unfixed)} macros placed")
    if unfixed or not tiles or not srams:
        return

    # The tile's abstract stays below the top's highest routing layer, so the top can route over the tiles
    tile_layers = macros.get(tile_master, {}).get("layers", set())
    too_high = sorted(layer for layer in tile_layers
                      if (layer_number(layer) or 0) > layer_number(target["tile_top_layer"]))
    report.check("macros.tile_layers", bool(tile_layers) and not too_high,
                 f"tile pins and obstructions on {sorted(tile_layers)}, none above {target['tile_top_layer']}"
                 + (f"; above it: {too_high}" if too_high else ""))

    # Spine: the SRAM row; tiles above face down (R0 = N), tiles below are mirrored (MX = FS)
    sram_boxes = {n: inst_box(c, macros) for n, c in srams.items()}
    spine_low = min(b[1] for b in sram_boxes.values())
    spine_high = max(b[3] for b in sram_boxes.values())
    one_row = all(math.isclose(b[1], spine_low, abs_tol=0.01) for b in sram_boxes.values())
    report.check("macros.sram_row", one_row, f"SRAMs in one row from y {spine_low:.2f} to {spine_high:.2f} um")
    wrong = []
    tile_boxes = {n: inst_box(c, macros) for n, c in tiles.items()}
    for name, box in tile_boxes.items():
        above = box[1] >= spine_high
        expected = "N" if above else "FS"
        if components[name]["orient"] != expected:
            wrong.append(f"{name} {components[name]['orient']} ({'above' if above else 'below'} the spine)")
    report.check("macros.tile_orientation", not wrong,
                 "tiles above the spine R0, below it MX" + (f"; wrong: {wrong}" if wrong else ""))

    channel_faults = []
    for row in ("upper", "lower"):
        boxes = sorted(b for b in tile_boxes.values() if (b[1] >= spine_high) == (row == "upper"))
        for a, b in zip(boxes, boxes[1:]):
            if b[0] - a[2] > target["max_tile_channel"] or b[0] < a[2]:
                channel_faults.append(f"{row} channel {b[0] - a[2]:.2f} um at x {a[2]:.1f}")
    report.check("macros.tile_channels", not channel_faults,
                 f"channels between tiles at most {target['max_tile_channel']} um"
                 + (f"; {channel_faults}" if channel_faults else ""))

    # SRAM pairs: pins on the west edge of the LEF, so R0 faces west and MY faces east
    ordered = sorted(sram_boxes.items(), key=lambda item: item[1][0])
    pair_faults = []
    low, high = target["sram_channel"]
    for index in range(0, len(ordered) - 1, 2):
        (west_name, west_box), (east_name, east_box) = ordered[index], ordered[index + 1]
        gap = east_box[0] - west_box[2]
        if components[west_name]["orient"] != "FN" or components[east_name]["orient"] != "N" or not low <= gap <= high:
            pair_faults.append(f"{west_name} {components[west_name]['orient']} / {east_name} "
                               f"{components[east_name]['orient']}, channel {gap:.2f} um")
    report.check("macros.sram_pairs", not pair_faults,
                 f"SRAMs in mirrored pairs (MY west, R0 east) around a {low:.0f} to {high:.0f} um channel"
                 + (f"; {pair_faults[:3]}" if pair_faults else ""))

    # Keep-outs: no cell within the halo of a macro, none in the tile rows
    halo = float(settings.get("macro_halo", "0"))
    intruders = []
    for name, component in components.items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or component["x"] is None:
            continue
        box = inst_box(component, macros)
        for macro_box in list(sram_boxes.values()) + list(tile_boxes.values()):
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown):
                intruders.append(name)
                break
        if box[1] < min(b[3] for b in tile_boxes.values() if b[3] <= spine_low + 0.01) - 0.01 \
                or box[3] > max(b[1] for b in tile_boxes.values() if b[1] >= spine_high - 0.01) + 0.01:
            intruders.append(name)
    report.check("keepouts", not intruders,
                 f"no cell within {halo} um of a macro or outside the spine"
                 + (f"; {len(intruders)} cells, first {intruders[0]}" if intruders else ""))

    # Port sides
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        expected = [edge for edge, prefixes in target["port_edges"].items()
                    if any(port_base(name) == p or (p.endswith("_") and name.startswith(p)) for p in prefixes)]
        if pin["layer"] is None or not expected or pin_edge(pin, design["die"]) not in expected:
            misplaced.append(name)
    report.check("pins.edges", not misplaced,
                 "streams west, candidates east, APB north, scan south" + (f"; misplaced: {misplaced[:5]}" if misplaced else ""))
    upper = sorted(b for b in tile_boxes.values() if b[1] >= spine_high)
    middle = len(upper) // 2
    channel = (upper[middle - 1][2], upper[middle][0]) if len(upper) >= 2 else (x0, x1)
    north_out = [name for name, pin in design["pins"].items()
                 if pin["use"] == "SIGNAL" and pin["layer"] and pin_edge(pin, design["die"]) == "N"
                 and not channel[0] <= pin["x"] <= channel[1]]
    report.check("pins.apb_channel", not north_out,
                 f"north ports within the middle channel {channel[0]:.2f} to {channel[1]:.2f} um"
                 + (f"; outside: {north_out[:5]}" if north_out else ""))

    check_layers(report, design, settings, limits)

    if bumps is not None:
        pitches = []
        for net, points in bumps.get("power", {}).get("sources", {}).items():
            xs = sorted({round(p[1], 3) for p in points})
            pitches += [b - a for a, b in zip(xs, xs[1:])]
            columns = defaultdict(list)
            for _, x, y in points:
                columns[round(x, 3)].append(y)
            for ys in columns.values():
                ys.sort()
                pitches += [b - a for a, b in zip(ys, ys[1:])]
        report.check("grid.bumps", bool(pitches) and max(pitches) <= target["max_bump_pitch"] + 0.01,
                     f"bump feed points at most {max(pitches) if pitches else 0:.1f} um apart "
                     f"(at most {target['max_bump_pitch']})")

    # Chain 2t enters tile t's scan-in 0, and chain 2t+1 its scan-in 2, each from the one top flop
    # that its port feeds; each continues from the tile's scan-out 1 or 3. Chain 16 starts at its port.
    netlist = Netlist(design, macros)
    heads = {f"scan_out[{chain}]": None for chain in range(target["scan_chains"])}
    heads["scan_out[16]"] = netlist.port_net.get("scan_in[16]")
    entries = {}
    for chain in range(target["scan_chains"] - 1):
        tile_in, tile_out = ("scan_in[0]", "scan_out[1]") if chain % 2 == 0 else ("scan_in[2]", "scan_out[3]")
        _, loads = netlist.reach(netlist.port_net.get(f"scan_in[{chain}]"))
        flops = [inst for inst, pin in loads if pin == "SI" and SCAN_FLOP.match(netlist.components[inst]["master"])]
        if len(flops) == 1 and all(inst == flops[0] for inst, _ in loads):
            entries[f"scan_out[{chain}]"] = flops[0]
            _, loads = netlist.reach(netlist.output_net_of(flops[0], "QN"))
        for inst, pin in loads:
            if inst in tiles and pin == tile_in:
                heads[f"scan_out[{chain}]"] = netlist.output_net_of(inst, tile_out)
    missing = [port for port, net in heads.items() if net is None]
    report.check("scan.heads", not missing,
                 f"{len(heads)} chains, each from its tile's scan-out or its own scan-in"
                 + (f"; no head: {missing}" if missing else ""))
    straight = [f"scan_in[{chain}]" for chain in range(target["scan_chains"] - 1)
                if f"scan_out[{chain}]" not in entries]
    report.check("scan.entries", not straight,
                 f"{len(entries)} chains enter their tile from a top flop"
                 + (f"; straight from the port: {straight}" if straight else ""))
    heads = {port: net for port, net in heads.items() if net is not None}
    domains = {"clk": [p for p in heads if p != "scan_out[16]"], "pclk": ["scan_out[16]"]}
    check_scan(report, design, netlist, settings, heads,
               tcl_words(settings.get("scan_sync_first_patterns", "")), domains, entries)


def default_lefs(level):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    if level == "pfl_top":
        lefs += [os.path.join(platform, "fakeregfile_128x64.lef"), "build/pfl_tile/views/pfl_tile.lef"]
    return lefs


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every target is met, 1 some target is missed, 2 the check could not run.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", help="placed DEF, default build/LEVEL/3_place.def")
    parser.add_argument("--settings", help="the flow's settings, default flow/settings/LEVEL.tcl")
    parser.add_argument("--limits", help="the locked limits, default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's and the tile's)")
    parser.add_argument("--bumps", help="bump feed points of the top, default build/pfl_top/bumps.toml")
    args = parser.parse_args()
    args.def_path = args.def_path or f"build/{args.level}/3_place.def"
    args.settings = args.settings or f"flow/settings/{args.level}.tcl"
    args.limits = args.limits or f"signoff/{args.level}.limits.toml"
    args.lef = args.lef or default_lefs(args.level)
    if args.level == "pfl_top" and not args.bumps:
        args.bumps = "build/pfl_top/bumps.toml"

    report = Report()
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        bumps = None
        if args.bumps:
            with open(args.bumps, "rb") as handle:
                bumps = tomllib.load(handle)
        macros = read_lefs(args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_path)
        print(f"check_floorplan: {args.level} from {args.def_path}, {len(design['components'])} instances, "
              f"{len(design['pins'])} ports")
        if args.level == "pfl_tile":
            check_tile(report, design, macros, settings, limits, TARGETS[args.level])
        else:
            check_top(report, design, macros, settings, limits, TARGETS[args.level], bumps)
    except (CheckError, OSError, tomllib.TOMLDecodeError, AttributeError, KeyError, ValueError) as error:
        print(f"ERROR check_floorplan could not run: {error}")
        return 2

    if report.failures:
        print(f"FLOORPLAN FAIL: {report.failures} checks failed")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
