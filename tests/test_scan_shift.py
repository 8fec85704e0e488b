"""Scan shift check tests"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan_shift")
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")


def run_check(case, tmp_path):
    command = [sys.executable, CHECK, "--levels", "pfl_tile", "--tile", os.path.join(CASES, case),
               "--out", str(tmp_path / "scan"), "--timeout", "600"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result


def test_good_chains_shift(tmp_path):
    result = run_check("tile_good.v", tmp_path)
    assert result.returncode == 0
    assert "SCAN SHIFT PASS" in result.stdout
    assert "chain 2: 3 flops, not inverting, 7 bits out, 0 wrong" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("tile_scan_enable_low.v", "wrong (first at bit"),
    ("tile_broken_chain.v", "FAIL chain 1 ends after"),
])
def test_bad_chains_fail(tmp_path, case, message):
    result = run_check(case, tmp_path)
    assert result.returncode == 1
    assert "SCAN SHIFT FAIL" in result.stdout
    assert message in result.stdout


def test_missing_netlist_cannot_pass(tmp_path):
    result = run_check("no_such_netlist.v", tmp_path)
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_cases_match_their_generator(tmp_path):
    generator = os.path.join(CASES, "make_cases.py")
    scratch = tmp_path / "scan_shift"
    scratch.mkdir()
    (scratch / "make_cases.py").write_text(open(generator).read())
    subprocess.run([sys.executable, str(scratch / "make_cases.py")], check=True, capture_output=True)
    for written in scratch.iterdir():
        if written.name != "make_cases.py":
            assert written.read_text() == open(os.path.join(CASES, written.name)).read(), written.name
