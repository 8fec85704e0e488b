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


def test_power_by_class():
    result = run("small.def", "--power", os.path.join(CASES, "small_power.tsv"))
    assert result.returncode == 0
    lines = [line for line in result.stdout.splitlines() if line.startswith("synthesis and scan ")]
    assert lines[1].split()[3:] == ["9.0", "3.0", "0.01", "12.0"]
    power_rows = result.stdout.split("power on the workload, uW")[1]
    assert "port buffers" in power_rows
    assert row(power_rows, "port buffers") == ["2.0", "3.0", "0.00", "5.0"]
    assert row(power_rows, "hold, shift") == ["0.5", "0.5", "0.00", "1.0"]
    assert row(power_rows, "all but taps and fill") == ["12.0", "7.0", "0.01", "19.0"]


def test_power_table_missing_an_instance_cannot_run():
    result = run("small.def", "--power", os.path.join(CASES, "missing_instance_power.tsv"))
    assert result.returncode != 0
    assert "the power table has no line for hold2" in result.stdout + result.stderr


def test_power_table_with_a_foreign_instance_cannot_run():
    result = run("small.def", "--power", os.path.join(CASES, "unknown_instance_power.tsv"))
    assert result.returncode != 0
    assert "which the DEF does not hold" in result.stdout + result.stderr


def test_power_table_without_a_column_cannot_run():
    result = run("small.def", "--power", os.path.join(CASES, "no_switching_power.tsv"))
    assert result.returncode != 0
    assert "lacks one of the columns" in result.stdout + result.stderr
