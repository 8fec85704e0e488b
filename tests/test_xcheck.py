"""Reset X check tests"""

import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "xcheck", "pfl_reset_sync.sv")


def test_synchronizer_that_never_resets_fails(tmp_path):
    environment = dict(os.environ, XCHECK_OUT=str(tmp_path / "xcheck"), XCHECK_REPLACE=CASE)
    result = subprocess.run(["bash", "tools/xcheck.sh"], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=1500)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "XCHECK FAIL" in result.stdout
    assert "power-up: a candidate control output is unknown" in result.stdout


def test_replacement_without_rtl_file_cannot_run(tmp_path):
    environment = dict(os.environ, XCHECK_OUT=str(tmp_path / "xcheck"),
                       XCHECK_REPLACE="tests/cases/xcheck/no_such_module.sv")
    result = subprocess.run(["bash", "tools/xcheck.sh"], cwd=ROOT, env=environment, capture_output=True,
                            text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode != 0
