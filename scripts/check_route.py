#!/usr/bin/env python3
"""Routing check of finished levels: unrouted nets, router violations and slack that is not listed as open."""

import argparse
import os
import re
import sys

FIGURES = os.path.join("reports", "6_final.figures.txt")
PENDING_FILES = ("signoff/pending", "tb/pending")
CORNERS = ("SS", "FF")


def read_figures(path):
    """{name: value} from the flow's figures file, one 'name value' pair a line."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def read_pending(root):
    """Keys of the open items: NAME:CHECK or NAME:CHECK:ITEM, each with * allowed."""
    keys = []
    for name in PENDING_FILES:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.append(line.split()[0])
    return keys


def matches(pattern, name):
    """Only * is special, since item names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def is_pending(keys, level, items):
    """True if a row names the level's slack check, with no item or one that covers any of the items."""
    for key in keys:
        name, check, item = (key.split(":", 2) + ["", ""])[:3]
        if check != "slack" or not matches(name, level):
            continue
        if not item or any(matches(item, wanted) for wanted in items):
            return key
    return None


def check_level(level, build, pending):
    """(passed, lines) for one level."""
    path = os.path.join(build, level, FIGURES)
    if not os.path.isfile(path):
        return False, [f"FAIL {level}: no figures at {path} (the level has not been finished)"]
    figures = read_figures(path)
    lines = []
    passed = True

    def number(name):
        if name not in figures:
            raise KeyError(name)
        return float(figures[name])

    try:
        violations = int(number("router_violations"))
        unrouted = int(number("unrouted_nets"))
        slacks = {(side, corner): number(f"{side}_wns_{corner}_ps") for side in ("setup", "hold") for corner in CORNERS}
    except (KeyError, ValueError) as error:
        return False, [f"FAIL {level}: {path} lacks a readable figure {error}"]

    for what, count in (("router violations", violations), ("unrouted nets", unrouted)):
        if count:
            passed = False
            lines.append(f"FAIL {level}: {count} {what}")
        else:
            lines.append(f"ok   {level}: no {what}")

    for (side, corner), slack in slacks.items():
        items = [f"{side}/func/{corner}", f"output_{side}/func/{corner}"]
        if slack >= 0:
            lines.append(f"ok   {level}: {side} at {corner} {slack:+.1f} ps")
            continue
        key = is_pending(pending, level, items)
        if key:
            lines.append(f"open {level}: {side} at {corner} {slack:+.1f} ps, listed as {key}")
        else:
            passed = False
            lines.append(f"FAIL {level}: {side} at {corner} {slack:+.1f} ps, not listed as open")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build", help="folder with a subfolder for each level")
    parser.add_argument("--root", default=".", help="project root, which holds the lists of open items")
    args = parser.parse_args()

    pending = read_pending(args.root)
    failed = []
    for level in args.levels:
        passed, lines = check_level(level, args.build, pending)
        for line in lines:
            print(line)
        if not passed:
            failed.append(level)
    if failed:
        print(f"ROUTE FAIL: {' '.join(failed)}")
        return 1
    print("ROUTE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
