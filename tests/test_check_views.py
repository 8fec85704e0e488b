"""Views check tests"""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "views")
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
BLOCK = "small_block"

# The check reads GDS through the klayout module, which the platform's Python holds
KLAYOUT_PYTHON = os.environ.get("PYTHON_EXE", "python3")

GDS_WRITER = """
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(sys.argv[2])
top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, float(sys.argv[3]), 5.4))
layout.write(sys.argv[1])
"""


def make_case(tmp_path, top_cell=BLOCK, width=10.8):
    case = tmp_path / "case"
    shutil.copytree(CASES, case)
    gds = case / "handoff" / BLOCK / f"{BLOCK}.gds"
    subprocess.run([KLAYOUT_PYTHON, "-c", GDS_WRITER, str(gds), top_cell, str(width)], check=True, timeout=60)
    return case


def run_check(case, timer="openroad"):
    command = [KLAYOUT_PYTHON, CHECK, BLOCK, "--handoff", str(case / "handoff"), "--build", str(case / "build"),
               "--macros", "", "--flavors", "LVT", "--timer", timer, "--jobs", "4", "--timeout", "300", "--out", str(case / "check")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout, result.stderr)
    return result


def view(case, suffix):
    return case / "handoff" / BLOCK / f"{BLOCK}{suffix}"


def test_good_views_pass(tmp_path):
    result = run_check(make_case(tmp_path))
    assert result.returncode == 0
    assert "VIEWS PASS" in result.stdout
    assert "the SPEF of every corner is the same extraction" in result.stdout
    assert "abstract FF: clock to output 40.0 to 40.0 ps" in result.stdout


def test_wrong_top_cell_fails(tmp_path):
    result = run_check(make_case(tmp_path, top_cell="other_block"))
    assert result.returncode == 1
    assert "top cells are other_block, not small_block alone" in result.stdout


def test_wrong_outline_fails(tmp_path):
    result = run_check(make_case(tmp_path, width=11.0))
    assert result.returncode == 1
    assert "bounding box differs from the DEF's die" in result.stdout


def test_net_without_parasitics_fails(tmp_path):
    case = make_case(tmp_path)
    spef = view(case, "_TT.spef")
    text = spef.read_text()
    start = text.index("*D_NET stored")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END\n"):])
    result = run_check(case)
    assert result.returncode == 1
    assert "netlist TT func: 1 nets without parasitics (stored)" in result.stdout
    assert "the SPEF differs between corners" in result.stdout


def test_missing_module_fails(tmp_path):
    case = make_case(tmp_path)
    netlist = view(case, ".v")
    netlist.write_text(netlist.read_text().replace("endmodule", " spare_cell spare ();\nendmodule"))
    result = run_check(case)
    assert result.returncode == 1
    assert "netlist SS func: the timer stopped reading the views" in result.stdout
    assert "VIEWS FAIL" in result.stdout


def test_pin_left_out_of_liberty_fails(tmp_path):
    case = make_case(tmp_path)
    lef = view(case, ".lef")
    lef.write_text(lef.read_text().replace("  PIN VDD\n", "  PIN spare\n    DIRECTION INPUT ;\n    PORT\n"
                                           "      LAYER M5 ;\n        RECT 9.588 0 9.612 0.5 ;\n    END\n"
                                           "  END spare\n  PIN VDD\n"))
    result = run_check(case)
    assert result.returncode == 1
    assert "1 pins only in the LEF view (spare)" in result.stdout


def test_views_of_one_corner_in_another_fail(tmp_path):
    case = make_case(tmp_path)
    shutil.copyfile(view(case, "_SS.lib"), view(case, "_FF.lib"))
    result = run_check(case)
    assert result.returncode == 1
    assert "max clock to output is not ordered SS > TT > FF (SS 100.0, TT 60.0, FF 100.0 ps)" in result.stdout


@pytest.mark.parametrize("missing", ["_shift.sdc", ".gds"])
def test_missing_view_fails(tmp_path, missing):
    case = make_case(tmp_path)
    view(case, missing).unlink()
    result = run_check(case)
    assert result.returncode == 1
    assert f"{BLOCK}{missing} is missing" in result.stdout


def test_missing_timer_cannot_pass(tmp_path):
    result = run_check(make_case(tmp_path), timer="no_such_timer")
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_cases_match_their_generator(tmp_path):
    scratch = tmp_path / "views"
    scratch.mkdir()
    shutil.copyfile(os.path.join(CASES, "make_cases.py"), scratch / "make_cases.py")
    subprocess.run(["python3", str(scratch / "make_cases.py")], check=True, capture_output=True)
    for folder, _, names in os.walk(scratch):
        for name in names:
            written = os.path.join(folder, name)
            committed = os.path.join(CASES, os.path.relpath(written, scratch))
            assert open(written).read() == open(committed).read(), committed
