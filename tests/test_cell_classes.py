"""Cell class count tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "classes")
SCRIPT = os.path.join(ROOT, "scripts", "cell_classes.py")


def run(def_name, *extra):
    command = [sys.executable, SCRIPT, os.path.join(CASES, def_name), "--lef", os.path.join(CASES, "cells.lef"),
               "--liberty", os.path.join(CASES, "cells.lib"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def row(output, label):
    for line in output.splitlines():
        if line.startswith(label + " "):
            return line[len(label):].split()
    raise AssertionError(f"no row {label}")


def test_classes_counted():
    result = run("small.def")
    assert result.returncode == 0
    assert row(result.stdout, "synthesis and scan")[:1] == ["3"]
    assert row(result.stdout, "port buffers")[:1] == ["1"]
    assert row(result.stdout, "hold, shift")[:1] == ["1"]
    assert row(result.stdout, "hold, functional")[:1] == ["1"]
    assert row(result.stdout, "taps and fill")[:1] == ["1"]
    assert row(result.stdout, "synthesis and scan")[2] == "2.2"


def test_missing_nets_cannot_run():
    result = run("no_nets.def")
    assert result.returncode != 0
    assert "lacks a COMPONENTS or NETS section" in result.stdout + result.stderr


def test_unknown_cell_cannot_run():
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, "small.def")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "no size or leakage" in result.stdout + result.stderr
