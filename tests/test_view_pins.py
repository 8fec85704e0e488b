"""View pin comparison tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "view_pins")
SCRIPT = os.path.join(ROOT, "scripts", "view_pins.py")


def run_compare(*arguments, cell="block"):
    result = subprocess.run([sys.executable, SCRIPT, cell, *arguments], capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def case(name):
    return os.path.join(CASES, name)


def test_same_views_pass():
    result = run_compare("--lef", case("before.lef"), case("before.lef"),
                         "--liberty", case("before.lib"), case("before.lib"))
    assert result.returncode == 0
    assert "2 pins against 2" in result.stdout
    assert "4 pins and buses against 4" in result.stdout
    assert "PASS every pin is kept" in result.stdout


def test_moved_pin_fails():
    result = run_compare("--lef", case("before.lef"), case("moved.lef"))
    assert result.returncode == 1
    assert "ready changed from ('OUTPUT', 'SIGNAL', (('M6', (0.0, 2.0, 0.768, 2.032)),))" in result.stdout


def test_missing_pin_fails():
    result = run_compare("--lef", case("before.lef"), case("missing.lef"))
    assert result.returncode == 1
    assert "ready is gone" in result.stdout


def test_changed_direction_fails():
    result = run_compare("--liberty", case("before.lib"), case("direction.lib"))
    assert result.returncode == 1
    assert "pin ready changed from output to inout" in result.stdout


def test_wrong_cell_cannot_run():
    result = run_compare("--lef", case("before.lef"), case("before.lef"), cell="other")
    assert result.returncode == 2
    assert "no pins of a macro other" in result.stdout


def test_missing_file_cannot_run():
    result = run_compare("--liberty", case("before.lib"), case("absent.lib"))
    assert result.returncode == 2
    assert "ERROR" in result.stdout
