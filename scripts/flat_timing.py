#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_shift import CheckError, latest_stage_file  # noqa: E402

SCRIPT = os.path.join("scripts", "flat_timing.tcl")
PRE_TREE_STAGES = ("1_", "2_", "3_")
FIELDS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "all_setup_wns_ps", "all_hold_wns_ps",
          "unannotated_nets")


def say(text):
    print(f"flat_timing: {text}", flush=True)


def read_summary(path):
    if not os.path.exists(path):
        raise CheckError(f"no summary {path}")
    values = {}
    unannotated = []
    for line in open(path).read().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "unannotated" and len(words) == 2:
            unannotated.append(words[1])
        elif len(words) == 2:
            values[words[0]] = words[1]
        else:
            raise CheckError(f"unparsed line in {path}: {line}")
    for field in FIELDS:
        if field not in values:
            raise CheckError(f"{path} has no {field}")
    result = {field: float(values[field]) for field in FIELDS}
    result["examples"] = unannotated
    return result


def run_session(args, mode, corner, files, tree_built, out):
    sta = shutil.which(args.sta)
    if sta is None:
        raise CheckError(f"{args.sta} not found")
    prefix = os.path.join(out, f"{mode}_{corner}")
    for suffix in (".summary.txt", ".arrivals.tsv"):
        if os.path.exists(prefix + suffix):
            os.remove(prefix + suffix)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": out,
        "FLAT_TILE_NETLIST": files["tile_netlist"],
        "FLAT_TOP_NETLIST": files["top_netlist"],
        "FLAT_TILE_SPEF": files["tile_spef"].format(corner=corner),
        "FLAT_TOP_SPEF": files["top_spef"].format(corner=corner),
        "FLAT_SDC": args.sdc,
        "FLAT_TREE_BUILT": "1" if tree_built else "0",
    })
    log = prefix + ".log"
    say(f"{mode} at {corner}: timing (log {os.path.relpath(log, ROOT)})")
    started = time.time()
    with open(log, "w") as handle:
        try:
            threads = max(1, args.threads // args.jobs)
            result = subprocess.run([sta, "-no_splash", "-no_init", "-threads", str(threads), "-exit", SCRIPT],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} at {corner} did not finish within {args.timeout} s")
    for line in open(log).read().splitlines():
        if line.startswith("flat:"):
            say(f"{mode} at {corner}: {line[5:].strip()}")
    errors = [line for line in open(log).read().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise CheckError(f"{mode} at {corner} stopped: {detail}")
    summary = read_summary(prefix + ".summary.txt")
    say(f"{mode} at {corner}: done in {time.time() - started:.0f} s")
    return summary


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 no negative slack and every net annotated, 1 a violation, 2 the check could not run. "
               "A SPEF path may hold {corner}, which becomes SS or FF.")
    parser.add_argument("--tile-netlist", default=latest_stage_file("pfl_tile", "v"))
    parser.add_argument("--top-netlist", default=latest_stage_file("pfl_top", "v"))
    parser.add_argument("--tile-spef", default="build/pfl_tile/6_final.spef")
    parser.add_argument("--top-spef", default="build/pfl_top/6_final.spef")
    parser.add_argument("--sdc", default="constraints/pfl_top.sdc")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--ideal-clocks", action="store_true", help="time before the clock tree, whatever the stage")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    files = {"tile_netlist": args.tile_netlist, "top_netlist": args.top_netlist,
             "tile_spef": args.tile_spef, "top_spef": args.top_spef}
    stages = {os.path.basename(files[key]) for key in ("tile_netlist", "top_netlist")}
    tree_built = not args.ideal_clocks and not any(stage.startswith(PRE_TREE_STAGES) for stage in stages)
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    say(f"tile {files['tile_netlist']} with {files['tile_spef']}, top {files['top_netlist']} with "
        f"{files['top_spef']}, {'propagated' if tree_built else 'ideal'} clocks")

    results = {}
    try:
        # Copy the inputs first, so that every session reads the same layout while the flow runs on
        inputs = os.path.join(out, "inputs")
        os.makedirs(inputs, exist_ok=True)
        for key, path in files.items():
            corners = args.corners.split(",") if "{corner}" in path else [None]
            for corner in corners:
                resolved = path.format(corner=corner) if corner else path
                if not os.path.exists(os.path.join(ROOT, resolved)):
                    raise CheckError(f"{resolved} not found")
                copy = os.path.join(inputs, f"{key}_{corner}" if corner else key)
                shutil.copyfile(os.path.join(ROOT, resolved), copy)
            files[key] = os.path.join(inputs, f"{key}_{{corner}}" if "{corner}" in path else key)
        sessions = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {session: pool.submit(run_session, args, *session, files, tree_built, out)
                       for session in sessions}
            for session in sessions:
                results[session] = futures[session].result()
    except CheckError as error:
        say(f"ERROR the check could not run: {error}")
        return 2

    say("slack in ps between registers (judged), and over all paths with the top's ports (reported)")
    say(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} "
        f"{'unannotated':>12} {'all setup':>10} {'all hold':>10}")
    failed = []
    for (mode, corner), result in results.items():
        say(f"{mode:6} {corner:6} {result['setup_wns_ps']:10.1f} {result['setup_tns_ps']:11.1f} "
            f"{result['hold_wns_ps']:10.1f} {result['hold_tns_ps']:10.1f} {int(result['unannotated_nets']):12d} "
            f"{result['all_setup_wns_ps']:10.1f} {result['all_hold_wns_ps']:10.1f}")
        if result["setup_wns_ps"] < 0:
            failed.append(f"setup {mode} {corner}")
        if result["hold_wns_ps"] < 0:
            failed.append(f"hold {mode} {corner}")
        if result["unannotated_nets"] > 0:
            failed.append(f"{int(result['unannotated_nets'])} nets without parasitics in {mode} {corner} "
                          f"(first {result['examples'][0] if result['examples'] else 'unknown'})")
    if failed:
        say(f"FLAT TIMING FAIL: {'; '.join(failed)}")
        return 1
    say("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
