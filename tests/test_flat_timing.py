"""Flat timing check tests"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flat_timing")
CHECK = os.path.join(ROOT, "scripts", "flat_timing.py")


def run_check(tmp_path, top_spef="top.spef", sdc="top.sdc", tile_spef="tile.spef", corners="SS,FF"):
    command = [sys.executable, CHECK, "--tile-netlist", os.path.join(CASES, "tile.v"),
               "--top-netlist", os.path.join(CASES, "top.v"), "--tile-spef", os.path.join(CASES, tile_spef),
               "--top-spef", os.path.join(CASES, top_spef), "--sdc", os.path.join(CASES, sdc),
               "--modes", "func", "--corners", corners, "--threads", "1", "--timeout", "300",
               "--out", str(tmp_path / "flat")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result


def test_good_top_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert "FLAT TIMING PASS" in result.stdout


@pytest.mark.parametrize("top_spef, sdc, tile_spef, message", [
    ("top_missing_net.spef", "top.sdc", "tile.spef", "1 nets without parasitics in func SS (first tile2/region_release)"),
    ("top.spef", "top.sdc", "tile_missing_net.spef", "8 nets without parasitics in func SS (first tile0/stored)"),
    ("top.spef", "top_short_period.sdc", "tile.spef", "setup func SS"),
])
def test_bad_top_fails(tmp_path, top_spef, sdc, tile_spef, message):
    result = run_check(tmp_path, top_spef, sdc, tile_spef, corners="SS")
    assert result.returncode == 1
    assert "FLAT TIMING FAIL" in result.stdout
    assert message in result.stdout


def test_missing_parasitics_cannot_pass(tmp_path):
    result = run_check(tmp_path, top_spef="no_such.spef")
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_cases_match_their_generator(tmp_path):
    generator = os.path.join(CASES, "make_cases.py")
    scratch = tmp_path / "flat_timing"
    scratch.mkdir()
    (scratch / "make_cases.py").write_text(open(generator).read())
    subprocess.run([sys.executable, str(scratch / "make_cases.py")], check=True, capture_output=True)
    for written in scratch.iterdir():
        if written.name != "make_cases.py":
            assert written.read_text() == open(os.path.join(CASES, written.name)).read(), written.name
