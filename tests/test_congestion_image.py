"""Congestion picture tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "congestion_image.py")


def run(report, output):
    command = [sys.executable, SCRIPT, os.path.join(CASES, "classes", "small.def"),
               os.path.join(CASES, "congestion", report), str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_picture_written(tmp_path):
    output = tmp_path / "congestion.png"
    result = run("good.rpt", output)
    assert result.returncode == 0
    assert "2 congested edges, 1 over capacity" in result.stdout
    assert output.read_bytes().startswith(b"\x89PNG")


def test_unread_report_fails(tmp_path):
    result = run("broken.rpt", tmp_path / "congestion.png")
    assert result.returncode != 0
    assert "could be read" in result.stdout + result.stderr
