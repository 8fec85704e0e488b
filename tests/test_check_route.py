"""Route check tests"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "route")
CHECK = os.path.join(ROOT, "scripts", "check_route.py")


def run_check(case, root=None):
    folder = os.path.join(CASES, case)
    command = [sys.executable, CHECK, "pfl_tile", "--build", folder, "--root", root or folder]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_clean_level_passes():
    result = run_check("clean")
    assert result.returncode == 0
    assert "ROUTE PASS" in result.stdout


def test_listed_slack_passes_as_open():
    result = run_check("late_listed")
    assert result.returncode == 0
    assert "open pfl_tile: setup at SS" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("drc", "3 router violations"),
    ("unrouted", "2 unrouted nets"),
    ("late", "setup at SS -12.5 ps, not listed as open"),
    ("truncated", "lacks a readable figure"),
])
def test_bad_level_fails(case, message):
    result = run_check(case)
    assert result.returncode == 1
    assert message in result.stdout
    assert "ROUTE FAIL" in result.stdout


def test_unfinished_level_fails(tmp_path):
    result = run_check(str(tmp_path))
    assert result.returncode == 1
    assert "has not been finished" in result.stdout
