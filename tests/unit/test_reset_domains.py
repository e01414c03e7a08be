"""The reset domain check on small designs of its own"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

pytestmark = pytest.mark.needs_yosys

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "checks" / "reset_domains.py"
CASES = ROOT / "tests" / "cases" / "reset_domains"
DOMAINS = ["--domain", "clk_a=rst_a_n", "--domain", "u_clock_mux=rst_b_n"]


def run(folder, top, files=None, domains=DOMAINS, options=()):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on PATH, so the reset domain check cannot run")
    design = folder / f"{top}.json"
    design.write_text(json.dumps({"top": top, "files": files or [str(CASES / f"{top}.sv")]}))
    done = subprocess.run([sys.executable, str(CHECK), str(design), *domains, *options],
                          capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout.splitlines(), done.stdout + done.stderr


def test_own_resets_pass_and_domains_follow_mux_and_divider(tmp_path):
    status, lines, text = run(tmp_path, "good", options=["--registers"])
    assert status == 0, text
    registers = {line.split(":")[0].split()[1]: line.split(": ", 1)[1] for line in lines
                 if line.startswith("register ")}
    assert registers["u_divider"] == "domain clk_a, cleared by none"
    assert registers["half"] == "domain clk_a, cleared by rst_a_n"
    assert registers["data"] == "domain clk_a, cleared by none"
    assert registers["copy"] == "domain u_clock_mux, cleared by rst_b_n"
    assert lines[-1].startswith("reset_domains good: 0 violations (0 cell pairs), 0 exempt")
    assert lines[-1].endswith("domains clk_a u_clock_mux")


def test_foreign_clear_into_other_registers_fails(tmp_path):
    status, lines, text = run(tmp_path, "bad")
    assert status == 1, text
    violations = sorted(line for line in lines if line.startswith("violation "))
    assert violations == [
        "violation clk_a: valid -> both: rst_b_n (source cleared by rst_a_n rst_b_n, target by rst_a_n)",
        "violation clk_a: valid -> last: rst_b_n (source cleared by rst_a_n rst_b_n, target by none)",
        "violation clk_a: valid -> total: rst_b_n (source cleared by rst_a_n rst_b_n, target by rst_a_n)",
    ]
    assert lines[-1].startswith("reset_domains bad: 3 violations (3 cell pairs), 0 exempt")


def test_synchronizer_stages_are_exempt_and_counted(tmp_path):
    status, lines, text = run(tmp_path, "synchronizer")
    assert status == 0, text
    assert sorted(line for line in lines if line.startswith("exempt ")) == [
        "exempt clk_a: flag -> flag_meta: synchronizer stage, rst_b_n (source cleared by rst_b_n, target by rst_a_n)",
        "exempt clk_a: port rst_b_n -> release_meta: synchronizer stage, rst_b_n "
        "(source cleared by rst_b_n, target by rst_a_n)",
    ]
    assert lines[-1].startswith("reset_domains synchronizer: 0 violations (0 cell pairs), "
                                "2 exempt synchronizer stages (2 cell pairs)")


def test_unknown_cell_stops_the_check(tmp_path):
    status, lines, text = run(tmp_path, "unknown_cell")
    assert status == 2, text
    assert "cell u_nand of kind sg13g2_nand2_1 is not understood" in text


def test_gated_clock_stops_the_check(tmp_path):
    status, lines, text = run(tmp_path, "gated_clock")
    assert status == 2, text
    assert "result: its clock passes through" in text and "not a buffer, inverter or clock mux" in text


def test_missing_file_bad_source_and_missing_domain_stop_the_check(tmp_path):
    status, _, text = run(tmp_path, "good", files=[str(tmp_path / "absent.sv")])
    assert status == 2 and "missing source files" in text, text

    broken = tmp_path / "broken.sv"
    broken.write_text("module broken (input logic clk_a, output logic q);\n  always_ff @(posedge clk_a) q <= ;\nendmodule\n")
    status, _, text = run(tmp_path, "broken", files=[str(broken)])
    assert status == 2 and "yosys failed" in text, text

    status, _, text = run(tmp_path, "good", domains=["--domain", "clk_a=rst_a_n"])
    assert status == 2 and "domain u_clock_mux has no own reset port" in text, text
