"""Floorplan check tests"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def kit_lefs():
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    return [os.path.join(PLATFORM_LEF, name) for name in names]


def run_check(level, case, bumps="bumps_good.toml", tile_lef="pfl_tile.lef"):
    lefs = kit_lefs()
    if level == "pfl_top":
        lefs += [os.path.join(PLATFORM_LEF, "fakeregfile_128x64.lef"), os.path.join(CASES, tile_lef)]
    command = [sys.executable, CHECK, level, "--def", os.path.join(CASES, case)]
    for lef in lefs:
        command += ["--lef", lef]
    if level == "pfl_top":
        command += ["--bumps", os.path.join(CASES, bumps)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def failed_checks(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")}


@pytest.mark.parametrize("level, case", [("pfl_tile", "tile_good.def"), ("pfl_top", "top_good.def")])
def test_good_layout_passes(level, case):
    result = run_check(level, case)
    assert result.returncode == 0
    assert "FLOORPLAN PASS" in result.stdout


@pytest.mark.parametrize("level, case, check", [
    ("pfl_tile", "tile_north_pin.def", "pins.edge"),
    ("pfl_tile", "tile_aspect.def", "outline.aspect"),
    ("pfl_tile", "tile_plain_flop.def", "scan.swapped"),
    ("pfl_tile", "tile_broken_chain.def", "scan.chains_complete"),
    ("pfl_tile", "tile_unbalanced.def", "scan.balanced.all"),
    ("pfl_tile", "tile_high_layer.def", "layers.signals"),
    ("pfl_top", "top_tile_orientation.def", "macros.tile_orientation"),
    ("pfl_top", "top_wide_channel.def", "macros.tile_channels"),
    ("pfl_top", "top_sram_orientation.def", "macros.sram_pairs"),
    ("pfl_top", "top_apb_outside.def", "pins.apb_channel"),
    ("pfl_top", "top_sync_end.def", "scan.no_synchronizer_end"),
    ("pfl_top", "top_keepout.def", "keepouts"),
    ("pfl_top", "top_no_entry.def", "scan.entries"),
])
def test_bad_layout_fails(level, case, check):
    result = run_check(level, case)
    assert result.returncode == 1
    assert check in failed_checks(result.stdout)


def test_sparse_bumps_fail():
    result = run_check("pfl_top", "top_good.def", bumps="bumps_sparse.toml")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"grid.bumps"}


def test_tile_over_m7_fails():
    result = run_check("pfl_top", "top_good.def", tile_lef="pfl_tile_m7.lef")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"macros.tile_layers"}


def test_missing_layout_cannot_pass():
    result = run_check("pfl_tile", "no_such_layout.def")
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_cases_match_their_generator(tmp_path):
    generator = os.path.join(CASES, "make_cases.py")
    scratch = tmp_path / "floorplan"
    scratch.mkdir()
    (scratch / "make_cases.py").write_text(open(generator).read())
    subprocess.run([sys.executable, str(scratch / "make_cases.py")], check=True, capture_output=True)
    for written in scratch.iterdir():
        if written.name != "make_cases.py":
            assert written.read_text() == open(os.path.join(CASES, written.name)).read(), written.name
