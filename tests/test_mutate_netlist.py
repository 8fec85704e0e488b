"""Netlist mutant tests"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from mutate_netlist import mutate  # noqa: E402

NETLIST = """module block(clk, a, b, c, q, r);
  input clk, a, b, c;
  output q, r;
  wire n1, n2;
  AND2x2_ASAP7_75t_R _1_ (
    .Y(r),
    .A(a),
    .B(c)
  );
  AND2x4_ASAP7_75t_SL _2_ (.Y(n1), .A(a), .B(b));
  DFFHQNx1_ASAP7_75t_L \\q_reg  (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_L _3_ (.A(n2), .Y(q));
endmodule
"""


def test_gate_before_a_flop_is_swapped():
    text, name, old, new = mutate(NETLIST)
    assert (name, old, new) == ("_2_", "AND2x4_ASAP7_75t_SL", "OR2x4_ASAP7_75t_SL")
    assert "OR2x4_ASAP7_75t_SL _2_ (.Y(n1), .A(a), .B(b));" in text
    assert "AND2x2_ASAP7_75t_R _1_" in text


def test_netlist_without_such_gate_is_refused(tmp_path):
    source = tmp_path / "block.v"
    source.write_text(NETLIST.replace("AND2x4_ASAP7_75t_SL _2_", "OR2x4_ASAP7_75t_SL _2_"))
    result = subprocess.run([sys.executable, "scripts/mutate_netlist.py", str(source), str(tmp_path / "out.v")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "no AND2 drives a flop's D pin" in result.stdout
    assert not (tmp_path / "out.v").exists()
