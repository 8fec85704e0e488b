#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTH = os.environ.get("SYNTH") or "gatesyn"
EQ = os.environ.get("EQ") or "eqcheck"
LIBERTY_GROUPS = [("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"),
                  ("AO", "211120", ".gz"), ("OA", "211120", ".gz")]
SCAN_ENABLE = "scan_en"
SCAN_OUTPUT = "scan_out"
CUT_PREFIX = "cut_point_"
CUT_PINS = ("D", "ENA")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);\s*$", re.M | re.S)
FINDINGS_TO_SHOW = ("x", "z", "undriven", "init", "latch", "async", "full_case", "parallel_case",
                    "case_equality", "timing", "checks", "library", "warning", "stop")
EXIT_MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "the netlist was refused",
                4: "the job, a library or the reference was refused", 5: "the tool could not run"}


class CheckError(Exception):
    """The check cannot run or gave no usable verdict."""


def say(text):
    print(f"equivalence: {text}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")


def design_description(level, path=None):
    path = os.path.join(ROOT, path or os.path.join("designs", f"{level}.json"))
    need_file(path, "design description")
    with open(path) as stream:
        return json.load(stream)


# Expand the file patterns as the Makefile does
def rtl_files(design):
    names = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern)) or [pattern]
        for name in matches:
            if name not in names:
                names.append(name)
    for name in names:
        need_file(name, "RTL file")
    return names


# Slow libraries in the order of synthesis, then the blocks and macros that the level places
def liberty_files(design, tile_lib):
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the ASAP7 libraries cannot be found")
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group, date, suffix in LIBERTY_GROUPS:
            files.append(os.path.join(nldm, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{date}.lib{suffix}"))
    if tile_lib:
        files.append(tile_lib)
    for macro in design.get("macros", []):
        if "hardened" not in macro:
            files.append(os.path.join(nldm, f"{macro['name']}.lib"))
    for path in files:
        need_file(path, "Liberty file")
    return [os.path.realpath(path) for path in files]


def run_logged(command, log_path, cwd, timeout_s=None, echo=False):
    say(f"running {' '.join(command[:2])} ... (log {log_path})")
    if timeout_s is not None:
        command = ["timeout", "--kill-after=60", str(timeout_s)] + command
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if echo:
                print(f"  {line.rstrip()}", flush=True)
        return process.wait()


# Write the reference from the RTL
def write_reference(level, design, libraries, folder, threads, tile_lib):
    inputs = os.path.join(folder, "in")
    boxes = [macro["name"] for macro in design.get("macros", []) if "hardened" in macro]
    command = [SYNTH, "ref", "--top", level]
    for path in libraries:
        command += ["--lib", path]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["-D", f"PFL_NUM_TRACKS={os.environ.get('NUM_TRACKS') or 14}", "--ignore-assertions",
                "--threads", str(threads), "--remove-port", SCAN_OUTPUT,
                "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    command += rtl_files(design)
    status = run_logged(command, os.path.join(folder, "reference.log"), ROOT)
    if status != 0:
        raise CheckError(f"the reference was not written (exit code {status})")
    for name in ("ref.v", "ref.v.boxes", "findings.txt"):
        need_file(os.path.join(inputs, name), "reference output")

    kinds = {}
    with open(os.path.join(inputs, "findings.txt")) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and not line.startswith("#"):
                kinds.setdefault(words[0], []).append(line.strip())
    if "stop" in kinds:
        raise CheckError(f"the reference stopped: {kinds['stop'][0]}")
    for kind in FINDINGS_TO_SHOW:
        for line in kinds.get(kind, [])[:5]:
            if f"output {SCAN_OUTPUT} is left out" not in line:
                say(f"reference finding: {line}")
    if boxes:
        say(f"reference written with {', '.join(boxes)} {'from its slow view' if tile_lib else 'as a black box'}")
    else:
        say("reference written")


# Drive the data pin (D, or ENA of a clock gate) of every instance whose name matches the pattern from an input
# of its own, named by the instance's place in name order, so that two netlists of the same flops get the same
# inputs. Returns the text and the cut instances' names.
def cut_points(text, pattern, source):
    rule = re.compile(pattern)
    found = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if rule.fullmatch(name):
            found.append((name, match))
    if not found:
        raise CheckError(f"no instance in {source} matches the cut pattern {pattern}")
    names = sorted(name for name, _ in found)
    inputs = {name: f"{CUT_PREFIX}{index}" for index, name in enumerate(names)}
    pieces = []
    last = 0
    for name, match in sorted(found, key=lambda item: item[1].start()):
        body = match.group(3)
        for pin in CUT_PINS:
            body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({inputs[name]})", body)
            if count:
                break
        else:
            raise CheckError(f"{name} in {source} has no pin {' or '.join(CUT_PINS)} to cut")
        pieces.append(text[last:match.start(3)] + body)
        last = match.end(3)
    pieces.append(text[last:])
    return "".join(pieces), names


# Copy the netlist without its scan outputs and its fill, tap and decap cells, with any cut points
def copy_netlist(level, source, target, cut=None):
    with open(source) as stream:
        text = stream.read()

    header = re.search(rf"\bmodule\s+{level}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"no module {level} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != SCAN_OUTPUT]
    if len(kept) != len(ports) - 1:
        raise CheckError(f"the module {level} in {source} has no port {SCAN_OUTPUT}")
    cut_names = []
    if cut:
        text, cut_names = cut_points(text, cut, source)
        header = re.search(rf"\bmodule\s+{level}\s*\((.*?)\)\s*;", text, re.S)
        kept += [f"{CUT_PREFIX}{index}" for index in range(len(cut_names))]
    declarations = "".join(f"\n  input {CUT_PREFIX}{index};" for index in range(len(cut_names)))
    text = text[:header.start()] + f"module {level}({', '.join(kept)});" + declarations + text[header.end():]

    # Keep the scan output as an inner net, so that the cells that drive it stay connected
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{SCAN_OUTPUT}\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        raise CheckError(f"found {count} declarations of the output {SCAN_OUTPUT} in {source}, not one")

    connected = [match.group(1) for match in PHYSICAL.finditer(text) if match.group(2).strip()]
    if connected:
        raise CheckError(f"fill, tap or decap cells with connections in {source}: {', '.join(connected[:5])}")
    text, physical = PHYSICAL.subn("", text)

    with open(target, "w") as stream:
        stream.write(text)
    say(f"netlist copied without {SCAN_OUTPUT} and {physical} fill, tap and decap cells"
        + (f", with the data pins of {len(cut_names)} instances cut to inputs" if cut else ""))
    return cut_names


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def write_job(path, level, design, libraries, threads, budget_s, paired=False):
    clocks = [clock["port"] for clock in design["clocks"]]
    golden = "in/golden.v" if paired else "in/ref.v"
    lines = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        f"clock: {quoted(clocks)}",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        f"budget_wall_s: {budget_s}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # Against the RTL, registers pair freely, guided by the synthesis stages. Against another netlist of
    # the same flops, each register pairs with the one of its name, so that a difference shows at the
    # register whose next state differs, in one clock.
    if paired:
        lines += ["registers: paired", "max_reported_differences: 256"]
    else:
        lines += ["coarse_cells: true", "hints: ['in/stages']"]

    # Turn the pulse guard off, which the tool requires with several clocks. Glitches and crossings then go
    # unchecked in this proof.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Read the verdict, which must agree between the exit code, the report and the log
def verdict(folder, status):
    if status in (124, 137):
        raise CheckError("the proof ran out of time")
    report_path = os.path.join(folder, "report.json")
    need_file(report_path, "report")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        reported = report["verdict"]
        reported_exit = report["exit_code"]
        claim = report.get("claim", "")
        counted = report["counted"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"unreadable report {report_path}: {error}")
    with open(os.path.join(folder, "run.log")) as stream:
        lines = [line for line in stream if "Verdict:" in line]
    if reported_exit != status or not lines:
        raise CheckError(f"exit code {status}, but the report says {reported} ({reported_exit}) "
                         f"and the log has {len(lines)} verdict lines")

    say(f"verdict {reported} (exit {status}, {EXIT_MEANING.get(status, 'unknown exit code')})")
    if status == 0:
        if reported != "EQUIVALENT" or "Verdict: EQUIVALENT (exit 0)" not in lines[-1]:
            raise CheckError(f"exit code 0 with the verdict {reported}")
        dropped = counted.get("instances_dropped", [])
        if any(dropped):
            raise CheckError(f"instances were dropped from the designs: {dropped}")
        say(f"claim: {claim}")
        say(f"hints: {report.get('hints')}")
        say(f"compared {counted.get('outputs_compared')} outputs and {counted.get('box_pins_compared')} "
            f"black-box pins, {counted.get('stores')} stores in reference and netlist")
        return 0, [], True

    differences = report.get("comparison", {}).get("differences", [])
    for difference in differences[:8]:
        say(f"difference at {difference.get('golden')} (netlist {difference.get('candidate')}) "
            f"after {difference.get('frames')} clocks")
    if report.get("why"):
        say(f"why: {report['why']}")
    if status == 1 and reported == "NOT-EQUIVALENT":
        complete = not report.get("comparison", {}).get("differences_truncated")
        return 1, [str(difference.get("candidate")) for difference in differences], complete
    return 2, [], True


# Keys of the open items, one a line with its reason
def pending_keys():
    path = os.path.join(ROOT, "signoff", "pending")
    need_file(path, "list of open items")
    with open(path) as stream:
        return {line.split()[0] for line in stream if line.strip()}


# Hold the differences of a failing proof to the registers that a change is meant to alter
# Every difference must match the pattern, and its first group must take each expected value.
def expected_differences(points, pattern, groups):
    rule = re.compile(pattern)
    if not points:
        raise CheckError("the report lists no difference")
    strays = [point for point in points if not rule.fullmatch(point)]
    for point in strays[:8]:
        say(f"difference outside the change: {point}")
    seen = sorted({rule.fullmatch(point).group(1) for point in points if rule.fullmatch(point)})
    missing = [group for group in groups if group not in seen]
    say(f"{len(points)} differences, {len(strays)} outside the change; groups seen: {', '.join(seen) or 'none'}")
    if missing:
        say(f"no difference in groups {', '.join(missing)}")
    return not strays and not missing


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of pfl_tile or pfl_top equal to the RTL.")
    parser.add_argument("level", choices=["pfl_tile", "pfl_top"])
    parser.add_argument("netlist")
    parser.add_argument("--out", help="working folder, build/checks/equivalence/LEVEL by default")
    parser.add_argument("--stages", help="synthesis stages, build/LEVEL/synth/stages by default")
    parser.add_argument("--tile-lib", help="slow timing view of pfl_tile, as synthesis of the top read it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the proof in seconds")
    parser.add_argument("--design", help="design description, designs/LEVEL.json by default")
    parser.add_argument("--expect-differences", metavar="PATTERN",
                        help="pass only if the proof fails, at registers that all match PATTERN")
    parser.add_argument("--expect-groups", default="",
                        help="comma-separated values that PATTERN's first group must each take")
    parser.add_argument("--first-difference", action="store_true",
                        help="with --expect-differences: the proof may stop at its first differences, and each that "
                        "it lists must match PATTERN")
    parser.add_argument("--golden-netlist", help="compare with this netlist of the same flops, register by register, "
                        "in place of the RTL")
    parser.add_argument("--cut", metavar="PATTERN",
                        help="with --golden-netlist: drive the data pin of each instance whose name matches PATTERN "
                        "from a free input in both netlists, so that the proof covers all logic but theirs")
    parser.add_argument("--open-as", metavar="KEY",
                        help="with --expect-differences: a proof without an answer is open, not failed, while "
                        "signoff/pending lists KEY")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        os.chdir(ROOT)
        design = design_description(args.level, args.design)
        netlist = os.path.abspath(args.netlist)
        need_file(netlist, "netlist")
        golden = os.path.abspath(args.golden_netlist) if args.golden_netlist else ""
        if golden:
            need_file(golden, "golden netlist")
        stages = os.path.abspath(args.stages or os.path.join("build", args.level, "synth", "stages"))
        if not golden:
            need_file(os.path.join(stages, "hints.lec"), "synthesis stages (hints.lec)")
        tile_lib = os.path.realpath(args.tile_lib) if args.tile_lib and args.level == "pfl_top" else ""
        libraries = liberty_files(design, tile_lib)

        # Work in the real folder, since the tool refuses a path through a link and inputs beside the job
        folder = os.path.realpath(args.out or os.path.join("build", "checks", "equivalence", args.level))
        inputs = os.path.join(folder, "in")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(inputs)
        say(f"{args.level}: {args.netlist} against {args.golden_netlist or 'the RTL'} in {folder}")

        # The reference also gives the black boxes' ports, which a netlist comparison needs too
        write_reference(args.level, design, libraries, folder, args.threads, tile_lib)
        if args.cut and not golden:
            raise CheckError("--cut needs --golden-netlist")
        cut_names = copy_netlist(args.level, netlist, os.path.join(inputs, "netlist.v"), args.cut)
        if golden:
            golden_cut = copy_netlist(args.level, golden, os.path.join(inputs, "golden.v"), args.cut)
            if golden_cut != cut_names:
                raise CheckError(f"the cut pattern matches {len(golden_cut)} instances in {args.golden_netlist} and "
                                 f"{len(cut_names)} in {args.netlist}, not the same ones")
            for name in cut_names[:4]:
                say(f"cut: {name}")
        else:
            shutil.copytree(stages, os.path.join(inputs, "stages"))
        write_job(os.path.join(folder, "job.yaml"), args.level, design, libraries, args.threads, args.budget,
                  paired=bool(golden))

        proof_start = time.monotonic()
        status = run_logged([EQ, "--config", "job.yaml"], os.path.join(folder, "run.log"), folder,
                            timeout_s=args.budget + 60 + args.budget // 10, echo=True)
        say(f"proof took {time.monotonic() - proof_start:.0f} s")
        result, points, complete = verdict(folder, status)
        if args.expect_differences:
            if result == 2 and args.open_as and args.open_as in pending_keys():
                say(f"OPEN {args.level}: expected differences at {args.expect_differences}, but the proof gave "
                    f"{EXIT_MEANING.get(status, status)} ({time.monotonic() - start:.0f} s); listed as "
                    f"{args.open_as} in signoff/pending")
                return 0
            if result != 1:
                say(f"FAIL {args.level}: expected differences at {args.expect_differences}, "
                    f"but the proof gave {EXIT_MEANING.get(status, status)} ({time.monotonic() - start:.0f} s)")
                return 1
            if not complete and not args.first_difference:
                raise CheckError("the report lists only some of the differences")
            groups = [group for group in args.expect_groups.split(",") if group]
            if not expected_differences(points, args.expect_differences, groups):
                say(f"FAIL {args.level}: the differences are not those of the change ({time.monotonic() - start:.0f} s)")
                return 1
            where = "the changed registers only" if complete else f"{', '.join(points[:4])}, as expected"
            say(f"PASS {args.level}: {args.netlist} differs from {args.golden_netlist or 'this RTL'} at {where} "
                f"({time.monotonic() - start:.0f} s)")
            return 0
    except (CheckError, OSError) as error:
        say(f"ERROR {error}")
        say(f"FAIL {args.level}: no proof ({time.monotonic() - start:.0f} s)")
        return 2

    against = args.golden_netlist or "the RTL"
    if args.cut:
        against += f" but for the data of {len(cut_names)} cut instances"
    if result == 0:
        say(f"PASS {args.level}: {args.netlist} equals {against} ({time.monotonic() - start:.0f} s)")
    elif result == 1:
        say(f"FAIL {args.level}: {args.netlist} differs from {against} ({time.monotonic() - start:.0f} s)")
    else:
        say(f"FAIL {args.level}: no proof, exit {status} ({time.monotonic() - start:.0f} s)")
    return result


if __name__ == "__main__":
    sys.exit(main())
