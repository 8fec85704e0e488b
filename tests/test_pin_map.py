"""Pin map tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF = os.path.join(ROOT, "tests", "cases", "views", "handoff", "small_block", "small_block.lef")
SCRIPT = os.path.join(ROOT, "scripts", "pin_map.py")


def run_map(macro="small_block", gap="5"):
    result = subprocess.run([sys.executable, SCRIPT, LEF, macro, "--gap", gap], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_small_block_map():
    result = run_map()
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert lines[0] == "pin_map: small_block 10.800 x 5.400 um, 6 pins"
    assert lines[1].split() == ["south", "din[1:0]", "input", "2", "M5", "1.200", "2.400"]
    assert lines[2].split()[:2] == ["south", "clk"]
    assert "supply VDD  M6      1 shapes of 10.8 x 0.288 um" in result.stdout


def test_bus_splits_at_a_gap():
    lines = run_map(gap="1").stdout.splitlines()
    assert lines[1].split() == ["south", "din[0]", "input", "1", "M5", "1.200", "1.200"]
    assert lines[2].split() == ["south", "din[1]", "input", "1", "M5", "2.400", "2.400"]


def test_unknown_macro_fails():
    result = run_map("other_block")
    assert result.returncode != 0
    assert "no macro other_block" in result.stderr
