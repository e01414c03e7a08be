import os
import pathlib
import shutil
import subprocess

import pytest

from alruba_fin import timing

PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
SLOW = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"

NETLIST = r"""
module pair (clk, rst_n, a, y);
  input clk, rst_n, a;
  output y;
  wire ck1, ck2, q1, q2, n1, n2;
  sg13g2_buf_4 root (.A(clk), .X(ck1));
  sg13g2_buf_2 leaf (.A(ck1), .X(ck2));
  sg13g2_dfrbp_1 \first[0] (.CLK(ck1), .RESET_B(rst_n), .D(a), .Q(q1), .Q_N());
  sg13g2_inv_1 u1 (.A(q1), .Y(n1));
  sg13g2_inv_1 u2 (.A(n1), .Y(n2));
  sg13g2_dfrbp_1 second (.CLK(ck2), .RESET_B(rst_n), .D(n2), .Q(q2), .Q_N());
  sg13g2_buf_1 out (.A(q2), .X(y));
endmodule
"""

SDC = """
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports {a rst_n}]
set_output_delay 0.2 -clock clk [get_ports y]
"""


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH, so the timing script cannot be run")
    if not SLOW.is_file():
        pytest.fail(f"{SLOW} is missing, so the timing script cannot be run")
    folder = tmp_path_factory.mktemp("pair")
    (folder / "pair.v").write_text(NETLIST)
    (folder / "pair.sdc").write_text(SDC)
    (folder / "build.tcl").write_text(f"""
read_lef {PLATFORM}/lef/sg13g2_tech.lef
read_lef {PLATFORM}/lef/sg13g2_stdcell.lef
read_liberty {SLOW}
read_verilog {folder}/pair.v
link_design pair
initialize_floorplan -die_area "0 0 40 40" -core_area "5 5 35 35" -site CoreSite
write_db {folder}/pair.odb
""")
    done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(folder / "build.tcl")],
                          capture_output=True, text=True, timeout=120)
    assert done.returncode == 0, done.stdout + done.stderr
    return folder


# Driver and loads of each net of the pair, for a lumped SPEF
NETS = {"clk": ("P", "clk", [("root", "A")]), "ck1": ("root", "X", [("leaf", "A"), ("first[0]", "CLK")]),
        "ck2": ("leaf", "X", [("second", "CLK")]), "a": ("P", "a", [("first[0]", "D")]),
        "rst_n": ("P", "rst_n", [("first[0]", "RESET_B"), ("second", "RESET_B")]),
        "q1": ("first[0]", "Q", [("u1", "A")]), "n1": ("u1", "Y", [("u2", "A")]),
        "n2": ("u2", "Y", [("second", "D")]), "q2": ("second", "Q", [("out", "A")]), "y": ("out", "X", [("P", "y")])}


def spef(nets):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "pair"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
             '*BUS_DELIMITER []',
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for name in nets:
        driver, pin, loads = NETS[name]

        def node(inst, port):
            return port if inst == "P" else f"{inst.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}:{port}"

        lines += [f"*D_NET {name} 0.002", "*CONN",
                  f"*P {node(driver, pin)} I" if driver == "P" else f"*I {node(driver, pin)} O",
                  *[f"*P {node(i, q)} O" if i == "P" else f"*I {node(i, q)} I" for i, q in loads],
                  "*CAP", f"1 {node(driver, pin)} 0.002", "*RES",
                  *[f"{number} {node(driver, pin)} {node(i, q)} 10.0" for number, (i, q) in enumerate(loads, 1)],
                  "*END", ""]
    return "\n".join(lines)


def corner():
    return timing.Corner("slow", "slow", [str(SLOW)], "", "", "max")


def test_one_view(design):
    mode = timing.Mode("func", [str(design / "pair.sdc")], {"PERIOD": "1.0"})
    view = timing.time_view(design / "pair.odb", corner(), mode, None, design / "views" / "func-slow.json",
                            design / "work", design, band_fraction=1.0)
    assert view.period_ns == pytest.approx(1.0)
    assert view.band_ns == pytest.approx(1.0)
    assert view.nets["n1"][3] == "u1/Y"
    assert view.nets["q1"][3] == "first\\[0\\]/Q"
    # The clock root carries the capture side of first[0] and the launch of second
    root = view.nets["ck1"]
    assert root[1] <= view.endpoints_by_pin()["first\\[0\\]/D"].hold + 1e-6
    assert root[0] <= view.nets["q2"][0] + 1e-6
    assert view.setup_worst_ns == pytest.approx(min(entry[0] for entry in view.nets.values()
                                                    if entry[0] is not None), abs=1e-5)
    end = view.endpoints_by_pin()["second/D"]
    roles = end.nets("hold")
    assert roles["n2"] == "data" and roles["q1"] == "data"
    assert end.gaps("hold") == {}
    # ck1 reaches first[0] (launch) and the leaf buffer (capture): the paths part on it
    assert roles["ck2"] == "capture" and roles["ck1"] == "branch" and roles["clk"] == "common"


def test_script_error_fails_the_view(design):
    (design / "broken.sdc").write_text("create_clock -name clk -period\n")
    mode = timing.Mode("func", [str(design / "broken.sdc")], {})
    with pytest.raises(timing.StepError):
        timing.time_view(design / "pair.odb", corner(), mode, None, design / "views" / "broken.json",
                         design / "work", design)
    assert not (design / "views" / "broken.json").exists()


def test_mode_without_clock_fails(design):
    (design / "empty.sdc").write_text("set_max_fanout 8 [current_design]\n")
    mode = timing.Mode("func", [str(design / "empty.sdc")], {})
    with pytest.raises(timing.StepError):
        timing.time_view(design / "pair.odb", corner(), mode, None, design / "views" / "empty.json",
                         design / "work", design)


def test_spef_that_leaves_a_driven_net_out_fails(design):
    mode = timing.Mode("func", [str(design / "pair.sdc")], {"PERIOD": "1.0"})
    (design / "full.spef").write_text(spef(NETS))
    view = timing.time_view(design / "pair.odb", corner(), mode, design / "full.spef",
                            design / "views" / "full.json", design / "work", design)
    assert view.nets["n1"][2] >= 2.0
    (design / "short.spef").write_text(spef([name for name in NETS if name != "n1"]))
    with pytest.raises(timing.StepError):
        timing.time_view(design / "pair.odb", corner(), mode, design / "short.spef",
                         design / "views" / "short.json", design / "work", design)
    assert "no parasitics" in (design / "work" / "timing-short.log").read_text()


def test_extraction_fails_on_a_bad_cut_layer_and_on_no_wiring(design):
    rules = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"))
    slow = timing.Corner("slow", "slow", [str(SLOW)], "", str(rules), "max")
    assert slow.cap_scale == pytest.approx(1.12)
    with pytest.raises(timing.StepError):
        timing.extract(design / "pair.odb", slow, design / "bad.spef", design / "work", {"Via9": 1.0})
    with pytest.raises(timing.StepError):
        timing.extract(design / "pair.odb", slow, design / "empty.spef", design / "work", {"Via1": 20.0})
    assert not (design / "empty.spef").exists()
    assert "found no routed net" in (design / "work" / "extract-slow-extracted.log").read_text()


def test_cut_resistances_come_from_the_technology_lef():
    ohms = timing.cut_resistances(PLATFORM / "lef" / "sg13g2_tech.lef")
    assert ohms["Via1"] == 20.0 and ohms["Via4"] == 20.0 and ohms["TopVia2"] == 2.2
    with pytest.raises(timing.StepError):
        timing.cut_resistances(PLATFORM / "lef" / "absent.lef")
