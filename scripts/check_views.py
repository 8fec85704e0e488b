#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join("scripts", "check_views.tcl")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "pclk")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


class CheckError(Exception):
    """The check could not run."""


def say(text):
    print(f"check_views: {text}", flush=True)


def view_files(handoff, level):
    """{kind: path} of every view of a level in the hand-off folder."""
    names = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v"}
    for corner in CORNERS:
        names[f"lib_{corner}"] = f"{level}_{corner}.lib"
        names[f"spef_{corner}"] = f"{level}_{corner}.spef"
    for mode in MODES:
        names[f"sdc_{mode}"] = f"{level}_{mode}.sdc"
    return {kind: os.path.join(handoff, level, name) for kind, name in names.items()}


def read_die(path):
    """Die box (x1, y1, x2, y2) in um from a DEF's UNITS and DIEAREA."""
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+(.*);", line)
            if found:
                if units is None:
                    raise CheckError(f"{path} has DIEAREA before UNITS")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                return tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    raise CheckError(f"{path} has no DIEAREA")


def read_lef_pins(path, macro):
    """[(name, direction, use)] of a macro's pins in a LEF."""
    pins = []
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif inside and words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif inside and pin and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1].rstrip(";")
            elif inside and pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append((pin["name"], pin["direction"], pin["use"]))
                pin = None
    if not pins:
        raise CheckError(f"{path} holds no pins of {macro}")
    return pins


def wrapper_verilog(level, pins):
    """A module that instantiates the block with a port of the same name and width for each signal pin."""
    buses = {}
    for name, direction, use in pins:
        if use in ("POWER", "GROUND"):
            continue
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        low, high, _ = buses.get(base, (bit, bit, direction))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        buses[base] = (low, high, direction)
    words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    lines = [f"module {level}_wrapper ({', '.join(buses)});"]
    for base, (low, high, direction) in buses.items():
        width = f" [{high}:{low}]" if low is not None else ""
        lines.append(f"  {words.get(direction, 'inout')}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  {level} block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def check_gds(path, level, die, blocks):
    """(lines, failures) for a GDS against its DEF's die, with the cells of other levels in it."""
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout module is not importable; run the script with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [], [f"{path} does not read: {error}"]
    lines = []
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells {', '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != [level]:
        failures.append(f"top cells are {', '.join(tops) or 'none'}, not {level} alone")
        return lines, failures
    top = layout.cell(level)
    box = top.dbbox()
    bounds = (box.left, box.bottom, box.right, box.top)
    lines.append("bounding box " + " ".join(f"{value:.3f}" for value in bounds) +
                 ", die " + " ".join(f"{value:.3f}" for value in die))
    if any(abs(have - want) > layout.dbu / 2 for have, want in zip(bounds, die)):
        failures.append("bounding box differs from the DEF's die")

    # Report each placed master without shapes, and require the other levels' layouts in full
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            lines.append(f"{child.name} is an empty cell (no layout)")
        elif child.name in blocks:
            lines.append(f"{child.name} holds its layout, bounding box {child.dbbox()}")
    for block in blocks:
        cell = layout.cell(block)
        if cell is not None and cell.bbox().empty():
            failures.append(f"{block} is empty in the GDS of {level}")
    return lines, failures


def read_summary(path):
    """{name: [words]} from a session's summary, one figure a line."""
    if not os.path.exists(path):
        raise CheckError(f"no summary {path}")
    figures = {}
    for line in open(path).read().splitlines():
        words = line.split()
        if words:
            figures.setdefault(words[0], []).append(words[1:])
    return figures


def run_session(args, level, part, corner, environment, out):
    """Figures of one timer session."""
    timer = shutil.which(args.timer)
    if timer is None:
        raise CheckError(f"{args.timer} not found")
    name = f"{level}_{part}_{corner}" + (f"_{environment['VIEWS_MODE']}" if part == "netlist" else "")
    summary = os.path.join(out, name + ".summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    session = dict(os.environ)
    session.update(environment)
    session.update({"VIEWS_PART": part, "VIEWS_LEVEL": level, "VIEWS_CORNER": corner, "VIEWS_SUMMARY": summary,
                    "VIEWS_PLATFORM": args.platform, "VIEWS_CLOCKS": " ".join(CLOCKS)})
    log = os.path.join(out, name + ".log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([timer, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT], cwd=ROOT,
                                    env=session, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} did not finish within {args.timeout} s")
    text = open(log).read().splitlines()
    errors = [line for line in text if re.match(r"(\[ERROR|Error|views: ERROR)", line)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        say(f"{name}: stopped after {time.time() - started:.0f} s: {detail}")
        return {"stopped": [[f"{detail} (log {os.path.relpath(log, ROOT)})"]]}
    warnings = [line for line in text if re.search(r"not found|black box", line)]
    figures = read_summary(summary)
    figures["warnings"] = [[line] for line in warnings]
    say(f"{name}: read in {time.time() - started:.0f} s")
    return figures


def level_sessions(args, level, earlier, files, out):
    """[(part, corner, environment)] of a level's timer sessions."""
    platform_lef = os.path.join(args.platform, "lef")
    platform_lib = os.path.join(args.platform, "lib", "NLDM")
    macro_lefs = [os.path.join(platform_lef, f"{macro}.lef") for macro in args.macros]
    macro_lefs += [view_files(args.handoff, block)["lef"] for block in earlier]
    wrapper = os.path.join(out, f"{level}_wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_verilog(level, read_lef_pins(files["lef"], level)))
    sessions = []
    for corner in CORNERS:
        sessions.append(("abstract", corner, {"VIEWS_LEFS": files["lef"], "VIEWS_LIBS": files[f"lib_{corner}"],
                                              "VIEWS_WRAPPER": wrapper}))
    for corner, mode in [(corner, "func") for corner in CORNERS] + [("SS", "shift")]:
        libraries = sorted(path for flavor in args.flavors for path in
                           glob_files(platform_lib, f"asap7sc7p5t_*_{flavor}_{corner}_nldm_2*.lib*"))
        libraries += [os.path.join(platform_lib, f"{macro}.lib") for macro in args.macros]
        libraries += [view_files(args.handoff, block)[f"lib_{corner}"] for block in earlier]
        lefs = [os.path.join(platform_lef, name) for name in CELL_LEFS] + macro_lefs
        sessions.append(("netlist", corner, {"VIEWS_LEFS": " ".join(lefs), "VIEWS_LIBS": " ".join(libraries),
                                             "VIEWS_NETLIST": files["netlist"], "VIEWS_SPEF": files[f"spef_{corner}"],
                                             "VIEWS_SDC": files[f"sdc_{mode}"], "VIEWS_MODE": mode}))
    return sessions


def glob_files(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if not found:
        raise CheckError(f"no {pattern} in {folder}")
    return found


def corner_order(delays):
    """Failures where the clock-to-output of a slower corner is not above that of a faster one."""
    failures = []
    for kind in ("max", "min"):
        values = [delays[corner][kind] for corner in CORNERS]
        if not values[0] > values[1] > values[2]:
            text = ", ".join(f"{corner} {value:.1f}" for corner, value in zip(CORNERS, values))
            failures.append(f"{kind} clock to output is not ordered SS > TT > FF ({text} ps)")
    return failures


def judge_level(level, figures, spef_digests):
    """(lines, failures) of a level's timer sessions."""
    lines = []
    failures = []
    delays = {}
    for (part, corner, mode), result in figures.items():
        name = f"{part} {corner}" + (f" {mode}" if mode else "")
        if "stopped" in result:
            failures.append(f"{name}: the timer stopped reading the views: {result['stopped'][0][0]}")
            continue
        for line in result.get("warnings", []):
            failures.append(f"{name}: {line[0]}")
        if part == "abstract":
            size = " x ".join(result["size"][0])
            supply = "; ".join(" ".join(words) for words in result.get("supply_pin", []))
            obstructions = ", ".join(f"{words[0]} {words[1]}" for words in result.get("obstruction", []))
            lef_pins = int(result["lef_signal_pins"][0][0])
            lines.append(f"{name}: {size} um, {lef_pins} signal pins, Liberty {result['liberty_pins'][0][0]} pins, "
                         f"supply pins {supply or 'none'}, obstructions {obstructions or 'none'}")
            delays[corner] = {kind: float(result[f"clock_to_output_{kind}_ps"][0][0]) for kind in ("max", "min")}
            lines.append(f"{name}: clock to output {delays[corner]['min']:.1f} to {delays[corner]['max']:.1f} ps")
            if lef_pins == 0:
                failures.append(f"{name}: the abstract has no signal pins")
            for net in ("VDD", "VSS"):
                if not any(words[0] == net for words in result.get("supply_pin", [])):
                    failures.append(f"{name}: the abstract has no {net} pin")
            if not result.get("obstruction"):
                failures.append(f"{name}: the abstract has no obstructions")
            for side in ("lef", "liberty"):
                words = result[f"pins_only_in_{side}"][0]
                if int(words[0]):
                    failures.append(f"{name}: {words[0]} pins only in the {side.upper()} view ({' '.join(words[1:])})")
        else:
            missing = result["missing_modules"][0]
            unannotated = result["unannotated_nets"][0]
            lines.append(f"{name}: {result['instances'][0][0]} instances ({result['physical_only_cells'][0][0]} "
                         f"without timing, taps and fill), {missing[0]} missing modules, "
                         f"{unannotated[0]} unannotated nets ({result['annotation_listed_drivers'][0][0]} drivers "
                         f"listed by the report), clocks {' '.join(result['clocks'][0])}, setup WNS "
                         f"{result['setup_wns_ps'][0][0]} ps, hold WNS {result['hold_wns_ps'][0][0]} ps")
            enables = ", ".join(f"{words[0]} {words[1]} ps" for words in result.get("enable_delay_ps", []))
            if enables:
                lines.append(f"{name}: test enables reach their farthest pin after {enables}")
            if int(missing[0]):
                failures.append(f"{name}: {missing[0]} modules missing ({' '.join(missing[1:])})")
            if int(unannotated[0]):
                failures.append(f"{name}: {unannotated[0]} nets without parasitics ({' '.join(unannotated[1:])})")
            if not result["clocks"][0]:
                failures.append(f"{name}: the constraints define no clock")
    if len(delays) == len(CORNERS):
        failures += corner_order(delays)
    if len(set(spef_digests.values())) == 1:
        lines.append("the SPEF of every corner is the same extraction")
    else:
        lines.append("the SPEF differs between corners")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 every view reads back, 1 a view fails, 2 the check could not run.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--build", default="build", help="folder of each level's finished DEF")
    parser.add_argument("levels", nargs="+", help="levels, each block ahead of the level that places it")
    parser.add_argument("--macros", default="fakeregfile_128x64", help="the platform's macros that a level places")
    parser.add_argument("--flavors", default="LVT,RVT,SLVT", help="cell flavours whose Liberty the netlist needs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--out", default=None, help="session logs (default: HANDOFF/check)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    args.handoff = os.path.join(ROOT, args.handoff)
    args.macros = [name for name in args.macros.split(",") if name]
    args.flavors = args.flavors.split(",")
    levels = args.levels
    out = os.path.join(ROOT, args.out or os.path.join(args.handoff, "check"))
    os.makedirs(out, exist_ok=True)

    verdicts = {}
    try:
        for position, level in enumerate(levels):
            files = view_files(args.handoff, level)
            say(f"{level}: views in {os.path.relpath(os.path.join(args.handoff, level), ROOT)}")
            absent = [path for path in files.values() if not os.path.isfile(path)]
            if absent:
                verdicts[level] = ([], [f"{os.path.relpath(path, ROOT)} is missing" for path in absent])
                continue

            def_path = os.path.join(ROOT, args.build, level, "6_final.def")
            if not os.path.isfile(def_path):
                raise CheckError(f"no DEF {def_path}")
            gds_lines, failures = check_gds(files["gds"], level, read_die(def_path), levels[:position])
            lines = [f"gds: {line}" for line in gds_lines]
            for line in lines:
                say(f"{level}: {line}")

            sessions = level_sessions(args, level, levels[:position], files, out)
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = {(part, corner, environment.get("VIEWS_MODE")):
                           pool.submit(run_session, args, level, part, corner, environment, out)
                           for part, corner, environment in sessions}
                figures = {key: future.result() for key, future in futures.items()}
            digests = {corner: hashlib.sha256(open(files[f"spef_{corner}"], "rb").read()).hexdigest()
                       for corner in CORNERS}
            session_lines, session_failures = judge_level(level, figures, digests)
            for line in session_lines:
                say(f"{level}: {line}")
            verdicts[level] = (lines + session_lines, failures + session_failures)
    except CheckError as error:
        say(f"ERROR the check could not run: {error}")
        return 2

    failed = False
    for level, (_, failures) in verdicts.items():
        for failure in failures:
            say(f"FAIL {level}: {failure}")
        failed = failed or bool(failures)
    if failed:
        say("VIEWS FAIL")
        return 1
    say(f"VIEWS PASS: {', '.join(levels)} read back in KLayout and {args.timer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
