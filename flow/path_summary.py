#!/usr/bin/env python3
"""Summarize the worst setup paths of a stage report."""

import argparse
import json
import sys


def path_figures(check):
    points = check["source_path"]
    start = check["startpoint"]

    # Count from the launch point, with the flop's clock-to-output arc as a cell delay
    # The clock's arrival at the flop ends the source clock path, and is not counted.
    first = next((index for index, point in enumerate(points) if point["pin"] == start), 0)
    cell_delay = 0.0
    if "/" in start:
        clock_path = check.get("source_clock_path") or [{"arrival": 0.0}]
        launch = points[first - 1]["arrival"] if first > 0 else clock_path[-1]["arrival"]
        cell_delay = points[first]["arrival"] - launch

    wire_delay = 0.0
    levels = 0
    for previous, point in zip(points[first:], points[first + 1:]):
        step = point["arrival"] - previous["arrival"]
        if "capacitance" in point:
            cell_delay += step
            levels += 1
        else:
            wire_delay += step

    return {
        "group": check.get("path_group", ""),
        "start": start,
        "end": check["endpoint"],
        "slack_ps": check["slack"] * 1e12,
        "levels": levels,
        "cell_ps": cell_delay * 1e12,
        "wire_ps": wire_delay * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="JSON written by report_checks -format json")
    parser.add_argument("--output", help="text summary, else standard output")
    args = parser.parse_args()

    with open(args.paths) as handle:
        checks = json.load(handle)["checks"]
    rows = sorted((path_figures(check) for check in checks), key=lambda row: row["slack_ps"])

    lines = ["slack_ps  levels  cell_ps  wire_ps  group  start -> end"]
    for row in rows:
        lines.append(
            f"{row['slack_ps']:8.1f}  {row['levels']:6d}  {row['cell_ps']:7.1f}  "
            f"{row['wire_ps']:7.1f}  {row['group']}  {row['start']} -> {row['end']}"
        )
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
