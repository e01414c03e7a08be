"""Netlist drop: reading netlists, finding the old cone, counting changes."""

import subprocess
import sys
from pathlib import Path

import pytest

DROP_DIR = Path(__file__).resolve().parent / "drop"
sys.path.insert(0, str(DROP_DIR))

from netlist import Liberty, Netlist, NetlistError, verilog_name  # noqa: E402
from patch import changed_registers, old_cone, register_matcher  # noqa: E402

LIBERTY = """
library (test) {
  cell (inv) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (nand) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
    }
  }
  cell (buf) {
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "A";
    }
  }
  cell (dff) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (sg13g2_fill_1) {
  }
  cell (ram) {
    memory () {
      type : ram;
    }
    bus (ADDR) {
      direction : input;
    }
    pin (CLK) {
      direction : input;
    }
    pin (Q) {
      direction : output;
    }
  }
}
"""

# u.r is the changed register; u.s reads the shared inverter, so that one stays
NETLIST = r"""
module top (clk, a, b, y);
 input clk;
 input [1:0] a;
 input b;
 output y;
 wire \u.r_q ;
 inv shared (.A(a[0]), .Y(n1));
 nand only (.A(n1), .B(b), .Y(n2));
 buf repair (.A(n2), .X(n3));
 dff \u.r[0]$_DFF_P_ (.CLK(clk), .D(n3), .Q(\u.r_q ));
 dff \u.s[0]$_DFF_P_ (.CLK(clk), .D(n1), .Q(y));
 ram \u.mem (.CLK(clk), .ADDR({a[1], \u.r_q }), .Q(n4));
 sg13g2_fill_1 filler_1 ();
endmodule
"""


@pytest.fixture
def liberty(tmp_path):
    path = tmp_path / "test.lib"
    path.write_text(LIBERTY)
    return Liberty([path])


@pytest.fixture
def netlist(tmp_path):
    path = tmp_path / "top.v"
    path.write_text(NETLIST)
    return Netlist(path)


def test_names_as_the_database_keeps_them(netlist):
    assert "u.r\\[0\\]$_DFF_P_" in netlist.instances
    assert netlist.instances["u.mem"].pins == {"CLK": "clk", "ADDR[1]": "a[1]", "ADDR[0]": "u.r_q", "Q": "n4"}
    assert netlist.ports["a[1]"] == "input"
    assert verilog_name("u.r\\[0\\]$_DFF_P_") == "\\u.r[0]$_DFF_P_ "
    assert verilog_name("a[1]") == "a[1]"


def test_liberty_directions_and_state(liberty):
    assert liberty.output_pins("nand") == {"Y"}
    assert liberty.output_pins("ram") == {"Q"}
    assert {"dff", "ram"} <= liberty.sequential
    assert "buf" not in liberty.sequential
    with pytest.raises(NetlistError):
        liberty.output_pins("missing")


def test_cone_keeps_cells_shared_with_unchanged_logic(netlist, liberty):
    targets = changed_registers(netlist, liberty, ["r*"], "u.")
    assert list(targets) == ["u.r\\[0\\]$_DFF_P_"]
    assert old_cone(netlist, liberty, targets, "D") == {"only", "repair"}


def test_register_patterns():
    matches = register_matcher(["line_end[64]-[66]", "min*"])
    assert matches("line_end[65]") and matches("minimum[3]")
    assert not matches("line_end[67]") and not matches("line_end[6]")


def test_unread_statement_fails(tmp_path):
    path = tmp_path / "bad.v"
    path.write_text("module top (a);\n input a;\n inv broken .A(a);\nendmodule\n")
    with pytest.raises(NetlistError):
        Netlist(path)


def run_count(tmp_path, after_text, *options):
    before, after = tmp_path / "before.v", tmp_path / "after.v"
    before.write_text(NETLIST)
    after.write_text(after_text)
    return subprocess.run([sys.executable, str(DROP_DIR / "count_changes.py"), str(before), str(after), *options],
                          capture_output=True, text=True)


def test_count_by_instance_name(tmp_path):
    # one cell removed, two added, one remastered; fillers and diodes are not counted
    after = NETLIST.replace(" buf repair (.A(n2), .X(n3));\n", "") \
        .replace("nand only (.A(n1), .B(b), .Y(n2));", "nand only (.A(n1), .B(b), .Y(n3));") \
        .replace("inv shared", "buf shared").replace(".A(a[0]), .Y(n1)", ".A(a[0]), .X(n1)") \
        .replace(" sg13g2_fill_1 filler_1 ();\n", " inv drop_0 (.A(b), .Y(n5));\n inv drop_1 (.A(n5), .Y(n6));\n"
                 " sg13g2_fill_2 filler_2 ();\n sg13g2_antennanp diode_1 (.A(n1));\n")
    result = run_count(tmp_path, after)
    assert result.returncode == 0, result.stderr
    assert "changed: 4 (1 removed, 2 added, 1 remastered)" in result.stdout
    assert run_count(tmp_path, after, "--range", "5", "10").returncode == 1


def test_count_fails_on_a_broken_netlist(tmp_path):
    assert run_count(tmp_path, "module top (a);\n inv x .A(a);\nendmodule\n").returncode == 2
