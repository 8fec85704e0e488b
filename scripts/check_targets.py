#!/usr/bin/env python3
"""Targets outside the sign-off and floorplan checks"""

import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_shift import CheckError, latest_stage_file, read_verilog  # noqa: E402

LEVELS = ("pfl_tile", "pfl_top")
SLVT_LIMIT = 0.28

# The tile's port budgets allow 30 ps of skew between a tile port register and the
# register or SRAM clock pin at the other end of its path (constraints/pfl_tile.sdc).
SKEW_LIMIT_PS = 30.0
SRAM_GROUPS = ("track", "calo", "output")
ARRIVAL_GROUPS = {f"tile_{group}" for group in SRAM_GROUPS + ("handshake",)} \
    | {f"sram_{group}" for group in SRAM_GROUPS} | {"top_register"}

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"pfl_tile", "fakeregfile_128x64"}
CONGESTION_ENTRY = re.compile(r"^violation type: .+$")
CONGESTION_DETAIL = re.compile(r"^(\t(srcs|comment): .*|\tbbox = .*|#.*|\s*)$")
CONGESTION_LOAD = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    @staticmethod
    def note(name, detail):
        print(f"NOTE {name}: {detail}", flush=True)


def say(text):
    print(f"check_targets: {text}", flush=True)


# Threshold-voltage mix of a level's own cells
def flavour_counts(path, level):
    modules = read_verilog(os.path.join(ROOT, path), structural=True)
    if level not in modules:
        raise CheckError(f"{path} holds no module {level}")
    counts = defaultdict(int)
    for cell, _ in modules[level].instances.values():
        found = KIT_CELL.match(cell)
        if found:
            if not PHYSICAL.match(found.group(1)):
                counts[found.group(2)] += 1
        elif cell not in MACROS:
            raise CheckError(f"{path}: cell {cell} is neither a kit cell nor a macro")
    return counts


def check_flavours(report, level, path):
    say(f"{level}: counting cells in {path}")
    counts = flavour_counts(path, level)
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{path} holds no kit cells")
    shares = {flavour: counts[flavour] / total for flavour in ("L", "R", "SL")}
    report.check(f"vt.{level}", shares["SL"] <= SLVT_LIMIT,
                 f"SLVT {100 * shares['SL']:.1f}% of {total} cells (at most {100 * SLVT_LIMIT:.0f}%), "
                 f"LVT {100 * shares['L']:.1f}%, RVT {100 * shares['R']:.1f}%")
    return total


# Clock arrival at the port registers of each tile, from flat timing
def read_arrivals(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} not found (make flat-timing writes it)")
    entries = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ARRIVAL_GROUPS:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            group, owner, pin, early, late = fields
            try:
                middle = (float(early) + float(late)) / 2
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed times {early!r} {late!r}")
            entries[group][owner].append((middle, pin))
    missing = ARRIVAL_GROUPS - set(entries)
    if missing:
        raise CheckError(f"{path} has no {', '.join(sorted(missing))} entries")
    return entries


def mean(values):
    return sum(values) / len(values)


def check_skew(report, corner, path):
    entries = read_arrivals(path)
    top = [middle for middle, _ in entries["top_register"]["top"]]
    if not top:
        raise CheckError(f"{path} lists no register of the top")
    top_mean = mean(top)
    tiles = sorted(entries["tile_handshake"])
    if len(tiles) != 8:
        raise CheckError(f"{path} lists port registers of {len(tiles)} tiles, not 8")

    # Request and read data paths: tile register against the SRAM clock pin at the other end
    worst = (0.0, "")
    for tile in tiles:
        for group in SRAM_GROUPS:
            registers = entries[f"tile_{group}"].get(tile, [])
            srams = entries[f"sram_{group}"].get(tile, [])
            if not registers or not srams:
                raise CheckError(f"{path}: {tile} has no {group} registers or SRAM clock pin")
            for sram_time, sram_pin in srams:
                for register_time, register_pin in registers:
                    skew = abs(register_time - sram_time)
                    if skew > worst[0]:
                        worst = (skew, f"{register_pin} against {sram_pin}")
    report.check(f"skew.{corner}.sram", worst[0] <= SKEW_LIMIT_PS,
                 f"tile port registers within {worst[0]:.1f} ps of their SRAM's clock pin "
                 f"(at most {SKEW_LIMIT_PS:.0f}){'; worst ' + worst[1] if worst[1] else ''}")

    # Handshakes, configuration and reset: tile register against the top's mean arrival
    worst = (0.0, "")
    for tile in tiles:
        for register_time, register_pin in entries["tile_handshake"][tile]:
            skew = abs(register_time - top_mean)
            if skew > worst[0]:
                worst = (skew, register_pin)
    report.check(f"skew.{corner}.handshake", worst[0] <= SKEW_LIMIT_PS,
                 f"tile handshake registers within {worst[0]:.1f} ps of the top's mean arrival "
                 f"(at most {SKEW_LIMIT_PS:.0f}){'; worst ' + worst[1] if worst[1] else ''}")

    # Insertion delay, reported
    tile_times = [middle for tile in tiles for group in SRAM_GROUPS + ("handshake",)
                  for middle, _ in entries[f"tile_{group}"][tile]]
    sram_times = [middle for group in SRAM_GROUPS for owner in entries[f"sram_{group}"]
                  for middle, _ in entries[f"sram_{group}"][owner]]
    report.note(f"insertion.{corner}",
                f"top registers {top_mean:.1f} ps (mean of {len(top)}), tile port registers "
                f"{min(tile_times):.1f} to {max(tile_times):.1f} ps (mean {mean(tile_times):.1f}), "
                f"SRAM clock pins {min(sram_times):.1f} to {max(sram_times):.1f} ps")


# Global routing overflow, from the router's congestion report
# The global routing stage deletes the report, routes, and writes the report again (empty where no
# edge is congested) before it saves its checkpoint, so a missing report is an error, never zero.
def congested_edges(path, checkpoint):
    for needed in (checkpoint, path):
        if not os.path.exists(needed):
            raise CheckError(f"{needed} not found (the level has not been routed)")
    # Count the entries with an overflow of a track or more. The report also lists full edges, with an
    # overflow of 0. Capacity and usage are summed over the edge's layers, so an edge can be over on one
    # layer while its sum is not: the router's own overflow figure decides.
    count = 0
    entries = 0
    loads = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if CONGESTION_ENTRY.match(line):
                entries += 1
            elif not CONGESTION_DETAIL.match(line):
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            load = CONGESTION_LOAD.search(line)
            if load:
                loads += 1
                count += int(load.group(3)) > 0
    if loads != entries:
        raise CheckError(f"{path}: {entries} entries but {loads} with capacity and usage")
    return count


# Items that the sign-off lists as open, one a line with its reason
OVERFLOW_ITEM = "pfl_top_grt_overflow"


def pending_items(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every target is met, 1 a target is missed, 2 the check could not run.")
    parser.add_argument("--tile-netlist", default=latest_stage_file("pfl_tile"))
    parser.add_argument("--top-netlist", default=latest_stage_file("pfl_top"))
    parser.add_argument("--arrivals", default="build/checks/flat_timing/func_{corner}.arrivals.tsv",
                        help="clock arrivals that flat timing writes; {corner} becomes each corner")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--tile-congestion", default="build/pfl_tile/reports/5_1_grt.congestion.rpt")
    parser.add_argument("--top-congestion", default="build/pfl_top/reports/5_1_grt.congestion.rpt")
    parser.add_argument("--tile-routed", default="build/pfl_tile/5_1_grt.odb", help="global routing checkpoint")
    parser.add_argument("--top-routed", default="build/pfl_top/5_1_grt.odb", help="global routing checkpoint")
    parser.add_argument("--pending", default="signoff/pending", help="items that the sign-off lists as open")
    args = parser.parse_args()

    report = Report()
    try:
        # Threshold-voltage mix of each level
        cells = {}
        for level, path in (("pfl_tile", args.tile_netlist), ("pfl_top", args.top_netlist)):
            cells[level] = check_flavours(report, level, path)
        report.note("cells.total", f"{8 * cells['pfl_tile'] + cells['pfl_top']} cells in eight tiles and the top")

        # Clock skew at the port registers of the tiles, at each corner
        for corner in args.corners.split(","):
            path = os.path.join(ROOT, args.arrivals.format(corner=corner))
            say(f"reading clock arrivals at {corner} from {os.path.relpath(path, ROOT)}")
            check_skew(report, corner, path)

        # Global routing overflow of the tile at its starting utilization
        edges = congested_edges(os.path.join(ROOT, args.tile_congestion), os.path.join(ROOT, args.tile_routed))
        report.check("overflow.pfl_tile", edges == 0, f"{edges} gcell edges over capacity after global routing")
        edges = congested_edges(os.path.join(ROOT, args.top_congestion), os.path.join(ROOT, args.top_routed))
        detail = f"{edges} gcell edges over capacity after global routing"
        if edges and OVERFLOW_ITEM in pending_items(os.path.join(ROOT, args.pending)):
            report.note("overflow.pfl_top", f"{detail}, open as {OVERFLOW_ITEM} in {args.pending}")
        else:
            report.check("overflow.pfl_top", edges == 0, detail)
    except (CheckError, OSError) as error:
        say(f"ERROR the check could not run: {error}")
        return 2

    if report.failures:
        say(f"TARGETS FAIL: {report.failures} targets missed")
        return 1
    say("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
