"""Macro power view tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "macro_power_view.py")
SRAM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM",
                        "fakeregfile_128x64.lib")


def run(source, output):
    return subprocess.run([sys.executable, SCRIPT, source, output], capture_output=True, text=True, timeout=60)


def test_power_is_taken_out_and_timing_kept(tmp_path):
    output = tmp_path / "sram.lib"
    result = run(SRAM_LIB, str(output))
    assert result.returncode == 0, result.stdout
    text = output.read_text()
    assert "internal_power" not in text
    assert text.count("timing()") == open(SRAM_LIB).read().count("timing()")


def test_view_without_power_fails(tmp_path):
    first = tmp_path / "first.lib"
    assert run(SRAM_LIB, str(first)).returncode == 0
    result = run(str(first), str(tmp_path / "second.lib"))
    assert result.returncode == 2
    assert "has no power groups" in result.stdout
