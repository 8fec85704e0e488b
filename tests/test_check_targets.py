"""Target check tests"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "check_targets")
CHECK = os.path.join(ROOT, "scripts", "check_targets.py")


def run_check(tile="tile_good.v", arrivals="arrivals_good", corners="SS,FF", congestion="congestion_clear.rpt",
              checkpoint="make_cases.py", top_congestion="congestion_over.rpt",
              pending="pending_overflow"):
    command = [sys.executable, CHECK, "--tile-netlist", os.path.join(CASES, tile),
               "--top-netlist", os.path.join(CASES, "top_good.v"),
               "--arrivals", os.path.join(CASES, arrivals + "_{corner}.tsv"), "--corners", corners,
               "--tile-congestion", os.path.join(CASES, congestion),
               "--top-congestion", os.path.join(CASES, top_congestion), "--pending", os.path.join(CASES, pending),
               "--tile-routed", os.path.join(CASES, checkpoint), "--top-routed", os.path.join(CASES, "make_cases.py")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def failed_checks(output):
    return {line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("FAIL ")}


def test_good_inputs_pass():
    result = run_check()
    assert result.returncode == 0
    assert "TARGETS PASS" in result.stdout


@pytest.mark.parametrize("arguments, check", [
    ({"tile": "tile_slvt.v"}, "vt.pfl_tile"),
    ({"arrivals": "arrivals_skewed", "corners": "SS"}, "skew.SS.sram"),
    ({"congestion": "congestion_over.rpt"}, "overflow.pfl_tile"),
    ({"congestion": "congestion_layer_over.rpt"}, "overflow.pfl_tile"),
    ({"pending": "pending_other"}, "overflow.pfl_top"),
])
def test_bad_inputs_fail(arguments, check):
    result = run_check(**arguments)
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {check}


def test_listed_top_overflow_is_open():
    result = run_check()
    assert result.returncode == 0
    assert "NOTE overflow.pfl_top: 1 gcell edges over capacity after global routing, open as" in result.stdout


def test_clear_top_passes_without_a_listing():
    result = run_check(top_congestion="congestion_clear.rpt", pending="pending_other")
    assert result.returncode == 0
    assert "PASS overflow.pfl_top: 0 gcell edges" in result.stdout


def test_full_edge_is_no_overflow():
    result = run_check(congestion="congestion_full.rpt")
    assert result.returncode == 0
    assert "PASS overflow.pfl_tile: 0 gcell edges" in result.stdout


@pytest.mark.parametrize("arguments", [
    {"arrivals": "arrivals_unparsed", "corners": "SS"},
    {"arrivals": "no_such_arrivals"},
    {"congestion": "congestion_unparsed.rpt"},
    {"congestion": "no_such_congestion.rpt"},
    {"top_congestion": "no_such_congestion.rpt"},
    {"pending": "no_such_pending"},
])
def test_unreadable_inputs_cannot_pass(arguments):
    result = run_check(**arguments)
    assert result.returncode == 2
    assert "could not run" in result.stdout


def test_report_counts_whatever_its_date(tmp_path):
    # The flow rewrites the report in the stage that saves the checkpoint; file dates decide nothing
    report = tmp_path / "congestion.rpt"
    report.write_text(open(os.path.join(CASES, "congestion_over.rpt")).read())
    checkpoint = tmp_path / "5_1_grt.odb"
    checkpoint.write_text("")
    os.utime(report, (1000, 1000))
    result = run_check(congestion=str(report), checkpoint=str(checkpoint))
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {"overflow.pfl_tile"}


def test_unrouted_level_cannot_pass():
    result = run_check(checkpoint="no_such_checkpoint.odb")
    assert result.returncode == 2
    assert "has not been routed" in result.stdout


def test_cases_match_their_generator(tmp_path):
    generator = os.path.join(CASES, "make_cases.py")
    scratch = tmp_path / "check_targets"
    scratch.mkdir()
    (scratch / "make_cases.py").write_text(open(generator).read())
    subprocess.run([sys.executable, str(scratch / "make_cases.py")], check=True, capture_output=True)
    for written in scratch.iterdir():
        if written.name != "make_cases.py":
            assert written.read_text() == open(os.path.join(CASES, written.name)).read(), written.name
