"""ECO cone tests"""

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "eco_cones")
SCRIPT = os.path.join(ROOT, "scripts", "eco_cones.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from eco_cones import Cones, NetlistError, read_liberty, read_netlist  # noqa: E402

REGISTERS = r"(low_q\[[01]\]|copy_q)\$_DFF_P_"


def case(name):
    return os.path.join(CASES, name)


@pytest.fixture(scope="module")
def cells():
    found = {}
    read_liberty(case("cells.lib"), found)
    return found


def cones_of(netlist, cells):
    return Cones(read_netlist(case(netlist)), cells, REGISTERS, "D")


def run_script(netlist, output, *extra):
    command = [sys.executable, SCRIPT, case(netlist), "--liberty", case("cells.lib"),
               "--registers", REGISTERS, "--output", str(output), *extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_liberty_kinds(cells):
    assert cells["INVx1_ASAP7_75t_R"].kind() == "inverter"
    assert cells["BUFx2_ASAP7_75t_R"].kind() == "buffer"
    assert cells["NAND2x1_ASAP7_75t_R"].kind() == "gate"
    assert cells["TIEHIx1_ASAP7_75t_R"].kind() == "tie"
    assert cells["FAx1_ASAP7_75t_R"].pins("output") == ["CON", "SN"]
    for name in ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "store"):
        assert not cells[name].combinational(), name


def test_scan_flop_pins_come_from_the_cell_not_its_test_cell(cells):
    flop = cells["SDFHx1_ASAP7_75t_L"]
    assert flop.pins("input") == ["CLK", "D", "SE", "SI"]
    assert flop.functions["QN"] == "IQN"


def test_cones_stop_at_registers_ports_and_blocks(cells):
    cones = cones_of("counters.v", cells)
    assert [target.name for target in cones.targets] == ["low_q[0]$_DFF_P_", "low_q[1]$_DFF_P_", "copy_q$_DFF_P_"]
    assert [cell.name for cell in cones.cone_cells] == ["_14_", "_12_", "_10_", "_11_"]
    assert cones.sources == {
        "n_low": ("register", "low_q[0]$_DFF_P_", "QN"),
        "inc": ("port", "inc", ""),
        "n_high": ("register", "low_q[1]$_DFF_P_", "QN"),
        "word[1]": ("block", "u_store", "dout[1]"),
    }
    assert cones.cone_nets == {"tie_one", "n_sum", "n_buf", "n_nand"}


def test_description_is_tcl_readable(tmp_path):
    output = tmp_path / "cones.tcl"
    result = run_script("counters.v", output, "--expect", "3")
    assert result.returncode == 0
    assert "cones: 3 registers, 4 cells, 4 nets, 4 leaves" in result.stdout
    text = output.read_text()
    assert "cell g1 TIEHIx1_ASAP7_75t_R tie _14_ {H n4}" in text
    assert "cell g2 FAx1_ASAP7_75t_R gate _12_ {A s3 B s1 CI n4 SN n3}" in text
    assert "drive {copy_q$_DFF_P_} D s3" in text
    assert "source s4 block u_store {dout[1]} {word[1]}" in text

    tclsh = shutil.which("tclsh")
    assert tclsh, "tclsh is needed to read the description back"
    reader = ("set in [open [lindex $argv 0]]\n"
              "foreach line [split [read $in] \\n] {\n"
              "  if {$line eq {} || [string index $line 0] eq {#}} continue\n"
              "  puts \"[lindex $line 0] [llength $line] [lindex $line 1]\"\n"
              "}\n")
    script = tmp_path / "read.tcl"
    script.write_text(reader)
    records = subprocess.run([tclsh, str(script), str(output)], capture_output=True, text=True, timeout=60)
    assert records.returncode == 0, records.stderr
    lines = records.stdout.splitlines()
    assert sum(line.startswith("source 6 ") for line in lines) == 4
    assert sum(line.startswith("cell 6 ") for line in lines) == 4
    assert [line for line in lines if line.startswith("drive")] == \
        ["drive 4 low_q[0]$_DFF_P_", "drive 4 low_q[1]$_DFF_P_", "drive 4 copy_q$_DFF_P_"]


def test_wrong_register_count_fails(tmp_path):
    output = tmp_path / "cones.tcl"
    result = run_script("counters.v", output, "--expect", "25")
    assert result.returncode == 1
    assert "3 registers match" in result.stdout
    assert not output.exists()


@pytest.mark.parametrize("netlist, message", [
    ("undriven.v", "net n_floating has no driver (from low_q[1]$_DFF_P_ <- _11_)"),
    ("unknown_master.v", "no Liberty cell for BUFx9_ASAP7_75t_R (_10_)"),
    ("constant.v", "the cones reach the constants [\"1'b1\"]"),
])
def test_bad_netlist_fails(tmp_path, netlist, message):
    output = tmp_path / "cones.tcl"
    result = run_script(netlist, output)
    assert result.returncode == 1
    assert message in result.stdout
    assert not output.exists()


def test_unbalanced_liberty_fails(tmp_path):
    broken = tmp_path / "broken.lib"
    broken.write_text(open(case("cells.lib")).read().rsplit("}", 1)[0])
    with pytest.raises(NetlistError, match="groups left open"):
        read_liberty(str(broken), {})
