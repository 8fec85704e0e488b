#!/usr/bin/env python3
"""Pin map of a block's LEF abstract, by side and layer"""

import argparse
import re
import sys


def read_macro(path, macro):
    """(width, height, pins) of a macro, each pin as (name, direction, use, [(layer, x1, y1, x2, y2)])."""
    size = None
    pins = []
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = [words[1], "INPUT", "SIGNAL", []]
            elif words[0] == "OBS":
                pin = None
            elif pin and words[0] == "DIRECTION":
                pin[1] = words[1]
            elif pin and words[0] == "USE":
                pin[2] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pin[3].append((layer, *map(float, words[1:5])))
            elif pin and words[0] == "END" and words[1:2] == [pin[0]]:
                pins.append(tuple(pin))
                pin = None
    if size is None or not pins:
        raise SystemExit(f"pin_map: no macro {macro} with pins in {path}")
    return size[0], size[1], pins


def side_of(rect, width, height):
    """Edge nearest to a shape, and its place along that edge."""
    _, x1, y1, x2, y2 = rect
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    gaps = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    side = min(gaps, key=gaps.get)
    return side, x if side in ("south", "north") else y


def bit_range(bits):
    """Bus bits as [high:low], or a list where they are not contiguous."""
    if bits == [None]:
        return ""
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "[" + ",".join(map(str, bits)) + "]"


def pin_groups(width, height, pins, gap=5.0):
    """Rows (side, port, direction, bits, layers, low, high) of the signal pins. A bus on one side is one row,
    split where its pins lie more than gap um apart."""
    places = {}
    for name, direction, use, rects in pins:
        if use in ("POWER", "GROUND") or not rects:
            continue
        side, along = side_of(rects[0], width, height)
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        places.setdefault((side, base, direction.lower()), []).append((along, bit, rects[0][0]))
    rows = []
    for (side, base, direction), members in places.items():
        members.sort()
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] > gap:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            bits = sorted(bit for _, bit, _ in run) if run[0][1] is not None else [None]
            layers = " ".join(sorted({layer for _, _, layer in run}))
            rows.append((side, base + bit_range(bits), direction, len(run), layers, run[0][0], run[-1][0]))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    return sorted(rows, key=lambda row: (order[row[0]], row[5]))


def supply_shapes(width, height, pins):
    """Rows (net, layer, shapes, sizes, sides) of the supply pins' shapes."""
    layers = {}
    for name, _, use, rects in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for rect in rects:
            layer, x1, y1, x2, y2 = rect
            entry = layers.setdefault((name, layer), {"shapes": 0, "sizes": set(), "sides": set()})
            entry["shapes"] += 1
            entry["sizes"].add(f"{x2 - x1:g} x {y2 - y1:g}")
            entry["sides"].add(side_of(rect, width, height)[0])
    return [(name, layer, entry["shapes"], ", ".join(sorted(entry["sizes"])), " ".join(sorted(entry["sides"])))
            for (name, layer), entry in sorted(layers.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("--gap", type=float, default=5.0, help="um between pins of a bus that split its row")
    args = parser.parse_args()
    width, height, pins = read_macro(args.lef, args.macro)
    print(f"pin_map: {args.macro} {width:.3f} x {height:.3f} um, {len(pins)} pins")
    for side, base, direction, bits, layers, low, high in pin_groups(width, height, pins, args.gap):
        print(f"{side:6} {base:28} {direction:7} {bits:4} {layers:8} {low:9.3f} {high:9.3f}")
    for name, layer, shapes, sizes, sides in supply_shapes(width, height, pins):
        print(f"supply {name:4} {layer:4} {shapes:4} shapes of {sizes} um, nearest the {sides} edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
