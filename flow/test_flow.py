"""Flow scripts on bad inputs, and the stage runner's stamps."""

import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

FLOW_DIR = Path(__file__).resolve().parent
MEASURE = FLOW_DIR / "measure"
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)


def load_stage():
    spec = importlib.util.spec_from_file_location("stage", FLOW_DIR / "stage.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def needs(tool):
    """A test that cannot run for want of a tool fails rather than skips."""
    def wrap(test):
        def checked(*args, **kwargs):
            if shutil.which(tool) is None:
                pytest.fail(f"{tool} is not installed, so this test cannot run")
            return test(*args, **kwargs)
        checked.__name__ = test.__name__
        checked.__signature__ = __import__("inspect").signature(test)
        return checked
    return wrap


def run(command, **options):
    return subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=300, **options)


# Stage stamps
def test_stamp_follows_content_not_date(tmp_path):
    stage = load_stage()
    first, second = tmp_path / "a.tcl", tmp_path / "b.tcl"
    first.write_text("puts one\n")
    second.write_text("puts two\n")

    def digest():
        into = stage.hashlib.sha256()
        stage.digest_files([first, second], into)
        return into.hexdigest()

    before = digest()
    os.utime(first, (1, 1))
    assert digest() == before
    first.write_text("puts three\n")
    assert digest() != before


def test_stamp_refuses_missing_input(tmp_path):
    stage = load_stage()
    with pytest.raises(stage.StageError):
        stage.digest_files([tmp_path / "missing.v"], stage.hashlib.sha256())


def test_extract_refuses_unreadable_database(tmp_path):
    stage = load_stage()
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not installed, so this test cannot run")
    with pytest.raises(stage.StageError):
        stage.extract(tmp_path / "missing.odb", tmp_path / "missing.lef", tmp_path, tmp_path / "extract.log")


# Measurements
def test_compare_spef_refuses_file_without_nets(tmp_path):
    empty = tmp_path / "empty.spef"
    empty.write_text("*SPEF \"IEEE 1481-1998\"\n")
    result = run([sys.executable, MEASURE / "compare_spef.py", empty, empty])
    assert result.returncode != 0 and "no *D_NET" in result.stderr


def test_compare_spef_reads_two_files(tmp_path):
    text = "*NAME_MAP\n*1 a\n*2 b\n\n*D_NET *1 {}\n*END\n*D_NET *2 0.5\n*END\n"
    first, second = tmp_path / "first.spef", tmp_path / "second.spef"
    first.write_text(text.format("1.5"))
    second.write_text(text.format("1.0"))
    result = run([sys.executable, MEASURE / "compare_spef.py", first, second])
    assert result.returncode == 0
    assert "nets whose capacitance changed: 1" in result.stdout


@needs("openroad")
def test_single_vias_refuses_missing_database(tmp_path):
    result = run(["openroad", "-python", "-exit", MEASURE / "single_vias.py", tmp_path / "missing.odb"])
    assert result.returncode != 0


@needs("klayout")
def test_density_refuses_layout_without_layers(tmp_path):
    script = "import klayout.db as db\nlayout = db.Layout()\ntop = layout.create_cell('top')\n" \
             "top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))\n" \
             f"layout.write({str(tmp_path / 'bare.gds')!r})\n"
    assert run([PYTHON_EXE, "-c", script]).returncode == 0
    result = run([PYTHON_EXE, MEASURE / "density.py", tmp_path / "bare.gds"])
    assert result.returncode != 0 and "no shape on Activ" in result.stderr


@needs("klayout")
def test_density_windows_follow_the_deck():
    script = (
        "import sys; sys.path.insert(0, %r)\n"
        "import klayout.db as db, density\n"
        "frames = density.windows(db.Box(0, 0, 1300, 1000), 800, 400)\n"
        "print(sorted((f.left, f.bottom, f.right, f.top) for f in frames))\n"
    ) % str(MEASURE)
    result = run([PYTHON_EXE, "-c", script])
    assert result.returncode == 0, result.stderr
    frames = eval(result.stdout)
    assert (0, 0, 800, 800) in frames and (400, 0, 1200, 800) in frames
    assert (500, 0, 1300, 800) in frames and (0, 200, 800, 1000) in frames
    assert (500, 200, 1300, 1000) in frames
    assert all(right <= 1300 and top <= 1000 for _, _, right, top in frames)


@needs("klayout")
def test_antenna_deck_fails_without_report(tmp_path):
    result = run([MEASURE / "antenna_deck.sh", tmp_path / "missing.gds", "top", tmp_path / "report.lyrdb"])
    assert result.returncode != 0


@needs("openroad")
def test_tns_refuses_session_without_parasitics(tmp_path):
    session = tmp_path / "sta.tcl"
    session.write_text('set ::so::odb "x.odb"\nset ::so::spef ""\n')
    result = run(["openroad", "-no_init", "-exit", MEASURE / "tns.tcl"], env=dict(os.environ, SESSION=str(session)))
    assert result.returncode != 0 and "names no SPEF" in result.stdout + result.stderr


def test_netlist_digest_ignores_source_locations_only(tmp_path):
    stage = load_stage()
    netlist = tmp_path / "1_2_yosys.v"
    text = ('(* src = "../../../work/main/rtl/a.sv:7.8" *)\nmodule a(x, y);\n'
            '  (* src = "../../../work/main/rtl/a.sv:9.3-9.20" *)\n  sg13g2_inv_1 _1_ (.A(x), .Y(y));\nendmodule\n')
    netlist.write_text(text)
    before = stage.netlist_digest(netlist)
    netlist.write_text(text.replace("/work/main/", "/elsewhere/").replace(":9.3", ":12.3"))
    assert stage.netlist_digest(netlist) == before
    netlist.write_text(text.replace("sg13g2_inv_1", "sg13g2_inv_2"))
    assert stage.netlist_digest(netlist) != before


def test_stages_after_synthesis_follow_the_netlist(tmp_path, monkeypatch):
    stage = load_stage()
    block = stage.Block("t", FLOW_DIR / "imgpipe_reduced" / "config.mk", tmp_path, 1, 1)
    results = tmp_path / "results"
    results.mkdir()
    monkeypatch.setattr(block, "results", lambda variant: results)
    assert block.passed_on("synth", "recipe:sources") is None
    (results / "1_synth.sdc").write_text("create_clock -period 6.2 clk\n")
    (results / "1_2_yosys.v").write_text('(* src = "a.sv:1" *)\nmodule m; endmodule\n')
    first = block.passed_on("synth", "recipe:sources")
    assert block.passed_on("synth", "recipe:other sources") == first
    assert block.passed_on("synth", "other recipe:sources") != first
    (results / "1_2_yosys.v").write_text('(* src = "b.sv:4" *)\nmodule m; endmodule\n')
    assert block.passed_on("synth", "recipe:sources") == first
    (results / "1_2_yosys.v").write_text("module m; wire w; endmodule\n")
    assert block.passed_on("synth", "recipe:sources") != first
    assert block.passed_on("floorplan", "stamp") == "stamp"


def test_reduced_top_is_written_from_imgpipe(tmp_path):
    script = FLOW_DIR / "scripts" / "reduced_top.py"
    result = run([sys.executable, script, "--check"])
    assert result.returncode == 0, result.stderr
    # a top that has lost a unit the script leaves out, and a stale reduced top, both fail
    source = (FLOW_DIR.parent / "rtl" / "imgpipe" / "imgpipe.sv").read_text()
    broken = tmp_path / "imgpipe.sv"
    broken.write_text(source.replace("u_stats ", "u_frame_statistics "))
    result = run([sys.executable, script, "--source", broken, "--target", tmp_path / "out.sv"])
    assert result.returncode != 0 and "statistics" in result.stderr
    stale = tmp_path / "stale.sv"
    stale.write_text((FLOW_DIR.parent / "rtl" / "imgpipe" / "imgpipe_reduced.sv").read_text() + "// edited\n")
    result = run([sys.executable, script, "--check", "--target", stale])
    assert result.returncode != 0 and "not what" in result.stderr
    # an SDC without its pixel period default fails
    constraints = tmp_path / "constraints"
    constraints.mkdir()
    for mode in ("func", "pixout"):
        text = (FLOW_DIR.parent / "constraints" / f"imgpipe_{mode}.sdc").read_text()
        (constraints / f"imgpipe_{mode}.sdc").write_text(text.replace("set pix_period 8.0\n", ""))
    result = run([sys.executable, script, "--constraints", constraints, "--target", tmp_path / "out.sv"])
    assert result.returncode != 0 and "pix_period" in result.stderr


def test_a_changed_stage_runner_changes_every_stamp(tmp_path, monkeypatch):
    stage = load_stage()
    block = stage.Block("t", FLOW_DIR / "imgpipe_reduced" / "config.mk", tmp_path, 1, 1)
    monkeypatch.setattr(block, "tools_digest", lambda: "tools")
    runner = tmp_path / "stage.py"
    runner.write_text((FLOW_DIR / "stage.py").read_text())
    monkeypatch.setattr(stage, "RUNNER", runner)
    stages = ["platform", "floorplan", "place", "cts", "r0", "stock"]
    before = {name: block.stamp(name, "previous") for name in stages}
    runner.write_text(runner.read_text() + "# changed\n")
    after = {name: block.stamp(name, "previous") for name in stages}
    assert all(before[name] != after[name] for name in stages)


def test_figures_of_a_stage_follow_its_layout_and_the_measuring_scripts(tmp_path, monkeypatch):
    spec = importlib.util.spec_from_file_location("figures", FLOW_DIR / "figures.py")
    figures = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(figures)
    measure = tmp_path / "measure"
    measure.mkdir()
    for name in figures.SCRIPTS:
        (measure / name).write_text("\n")
    (measure / "tns.tcl").write_text("report_tns\n")
    monkeypatch.setattr(figures, "MEASURE", measure)
    config = "signoff/imgpipe.toml"
    build = tmp_path / "build"
    (build / "stamps").mkdir(parents=True)
    assert figures.inputs_stamp(build, "r0", config) is None
    (build / "stamps" / "r0.json").write_text('{"stamp": "layout-1"}')
    first = figures.inputs_stamp(build, "r0", config)
    assert first and figures.inputs_stamp(build, "r0", config) == first
    (measure / "tns.tcl").write_text("report_tns -digits 6\n")
    second = figures.inputs_stamp(build, "r0", config)
    assert second != first
    (build / "stamps" / "r0.json").write_text('{"stamp": "layout-2"}')
    assert figures.inputs_stamp(build, "r0", config) != second
    assert any(path.name != "imgpipe.toml" for path in figures.config_files(config))


# entropy's post-tree hook
CHAIN_BLOCK = """
set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
proc cell {name master} { odb::dbInst_create $::block [$::db findMaster $master] $name }
proc wire {name driver sinks} {
  set net [odb::dbNet_create $::block $name]
  [[$::block findInst $driver] findITerm [expr {[string match *inv* [[[$::block findInst $driver] getMaster] getName]] ? "Y" : "X"}]] connect $net
  foreach sink $sinks { [[$::block findInst $sink] findITerm A] connect $net }
}
# a source, five rebuffer cells in a row, a two-cell row and a rebuffer with two loads
foreach name {source load_a load_b load_c load_d} { cell $name sg13g2_inv_1 }
foreach index {1 2 3 4 5 6 7 8} { cell rebuffer$index sg13g2_buf_1 }
wire n0 source {rebuffer1 rebuffer6 rebuffer8}
wire n1 rebuffer1 rebuffer2
wire n2 rebuffer2 rebuffer3
wire n3 rebuffer3 rebuffer4
wire n4 rebuffer4 rebuffer5
wire n5 rebuffer5 load_a
wire n6 rebuffer6 rebuffer7
wire n7 rebuffer7 load_b
wire n8 rebuffer8 {load_c load_d}
"""


@needs("openroad")
def test_post_tree_hook_finds_only_chains_of_four(tmp_path):
    hook = (FLOW_DIR / "entropy" / "post_cts.tcl").read_text()
    start = hook.index("# Buffer chains of the repair")
    end = hook.index("if { [llength $chained] > 0 }")
    script = tmp_path / "chains.tcl"
    script.write_text(CHAIN_BLOCK + hook[start:end] + 'puts "chained: [lsort $chained]"\n')
    result = run(["openroad", "-no_splash", "-no_init", "-exit", script], env=dict(os.environ))
    assert result.returncode == 0, result.stdout + result.stderr
    found = [line for line in result.stdout.splitlines() if line.startswith("chained:")]
    assert found == ["chained: rebuffer1 rebuffer2 rebuffer3 rebuffer4 rebuffer5"], result.stdout
