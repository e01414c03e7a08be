"""The grounded-fill judge on bad inputs, its fill layers, and its independence from the tool."""

import ast
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

FLOW_DIR = Path(__file__).resolve().parent
MEASURE = FLOW_DIR / "measure"
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)
SETTINGS = FLOW_DIR.parent / "tests" / "cases" / "imgpipe-reduced.toml"
JUDGE_FILES = ("grounded_fill.py", "fill_to_wiring.py")
METAL_FILL = {"Metal1": [8, 22], "Metal2": [10, 22], "Metal3": [30, 22], "Metal4": [50, 22],
              "Metal5": [67, 22], "TopMetal1": [126, 22], "TopMetal2": [134, 22]}


def run(command, **options):
    return subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=300, **options)


def judge(build, **environment):
    return run([sys.executable, MEASURE / "grounded_fill.py", build, SETTINGS, "fin"],
               env=dict(os.environ, **environment))


def kit():
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's layer files cannot be read")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"


def stage_files(build, names=("6_final.odb", "6_final.gds")):
    (build / "fin").mkdir(parents=True, exist_ok=True)
    for name in names:
        (build / "fin" / name).write_bytes(b"")


# Refused inputs
def test_grounded_fill_refuses_a_missing_database(tmp_path):
    result = judge(tmp_path)
    assert result.returncode != 0 and "6_final.odb is missing" in result.stderr, result.stderr


def test_grounded_fill_refuses_a_missing_gds(tmp_path):
    stage_files(tmp_path, ["6_final.odb"])
    result = judge(tmp_path)
    assert result.returncode != 0 and "6_final.gds is missing" in result.stderr, result.stderr


def test_grounded_fill_refuses_a_stage_without_signoff_sessions(tmp_path):
    stage_files(tmp_path)
    result = judge(tmp_path)
    assert result.returncode != 0 and "no signoff timing session" in result.stderr, result.stderr


def test_grounded_fill_refuses_a_session_with_a_missing_file(tmp_path):
    stage_files(tmp_path)
    session = tmp_path / "signoff" / "fin-layout" / "timing" / "func" / "slow_1p08V_125C" / "sta.tcl"
    session.parent.mkdir(parents=True)
    present = tmp_path / "present.txt"
    present.write_text("")
    session.write_text(
        f'set ::so::odb "{present}"\nset ::so::libs [list "{present}"]\nset ::so::spef "{present}"\n'
        f'set ::so::sdc [list "{tmp_path / "gone.sdc"}"]\n'
        'set ::so::vars [list "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "func"]\n')
    result = judge(tmp_path)
    assert result.returncode != 0 and "gone.sdc, which is missing" in result.stderr, result.stderr


def test_grounded_fill_refuses_an_unreadable_settings_file(tmp_path):
    bad = tmp_path / "bad.toml"
    bad.write_text("[block\n")
    result = run([sys.executable, MEASURE / "grounded_fill.py", tmp_path, bad, "fin"])
    assert result.returncode != 0 and "bad.toml is no TOML file" in result.stderr, result.stderr


def test_fill_to_wiring_refuses_a_missing_gds(tmp_path):
    stage_files(tmp_path, ["6_final.odb"])
    scripts = tmp_path / "layout" / "parasitics"
    scripts.mkdir(parents=True)
    rules = kit() / "IHP_rcx_patterns.rules"
    (scripts / "slow.tcl").write_text(f'set ::so::rules "{rules}"\nset ::so::cuts [list "Via1" "20.0"]\n')
    result = run([PYTHON_EXE, MEASURE / "fill_to_wiring.py", tmp_path / "fin", tmp_path / "layout", tmp_path / "work"])
    assert result.returncode != 0 and "6_final.gds is missing" in result.stderr, result.stderr


def test_a_spef_net_missing_from_the_database_is_caught():
    script = (f"import sys; sys.path.insert(0, {str(MEASURE)!r})\n"
              "import grounded_fill\n"
              "log = '[WARNING STA-1650] /w/slow.spef line 9821, net bogus not found.\\nsetup_wns 0.29\\n'\n"
              "print(len(grounded_fill.spef_warnings(log, '/w/slow.spef')),"
              " len(grounded_fill.spef_warnings(log, '/w/fast.spef')))\n")
    result = run([sys.executable, "-c", script])
    assert result.returncode == 0 and result.stdout.split() == ["1", "0"], result.stderr


# Fill layers
def test_metal_fill_layers_agree_with_the_kit_layer_map():
    script = (f"import sys, json; sys.path.insert(0, {str(MEASURE)!r})\n"
              "import fill_to_wiring\n"
              f"print(json.dumps(fill_to_wiring.fill_layers({str(kit() / 'sg13g2.lyp')!r})))\n")
    result = run([PYTHON_EXE, "-c", script])
    assert result.returncode == 0, result.stderr
    assert json.loads(result.stdout) == METAL_FILL

    # The LEF/DEF map that streams database fill out must put it on the same pairs.
    streamed = {}
    for line in (kit() / "sg13g2.map").read_text().splitlines():
        parts = line.split()
        if len(parts) == 4 and parts[1] == "FILL":
            streamed[parts[0]] = [int(parts[2]), int(parts[3])]
    assert streamed == METAL_FILL


def test_metal_fill_is_read_flat_from_the_gds(tmp_path):
    gds = tmp_path / "fill.gds"
    script = (
        f"import sys, json; sys.path.insert(0, {str(MEASURE)!r})\n"
        "import klayout.db as db, fill_to_wiring\n"
        "layout = db.Layout()\n"
        "top = layout.create_cell('top')\n"
        "tiles = layout.create_cell('top_DEF_FILL')\n"
        "tiles.shapes(layout.layer(10, 22)).insert(db.Box(0, 0, 5000, 1000))\n"
        "tiles.shapes(layout.layer(134, 22)).insert(db.Box(0, 0, 2000, 2000))\n"
        "step = db.Polygon([db.Point(0, 0), db.Point(2000, 0), db.Point(2000, 1000), db.Point(1000, 1000),"
        " db.Point(1000, 2000), db.Point(0, 2000)])\n"
        "tiles.shapes(layout.layer(30, 22)).insert(step)\n"
        "top.insert(db.CellInstArray(tiles.cell_index(), db.Trans(db.Vector(100000, 200000))))\n"
        "top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 9000, 200))\n"
        "top.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, 5000, 5000))\n"
        "top.shapes(layout.layer(8, 23)).insert(db.Box(0, 0, 5000, 5000))\n"
        f"layout.write({str(gds)!r})\n"
        f"layers = fill_to_wiring.fill_layers({str(kit() / 'sg13g2.lyp')!r})\n"
        f"print(json.dumps(fill_to_wiring.metal_fill({str(gds)!r}, layers)))\n")
    result = run([PYTHON_EXE, "-c", script])
    assert result.returncode == 0, result.stderr
    fill = json.loads(result.stdout)
    assert sorted(fill) == ["Metal2", "Metal3", "TopMetal2"]
    assert fill["Metal2"] == [[100.0, 200.0, 105.0, 201.0]]
    assert fill["TopMetal2"] == [[100.0, 200.0, 102.0, 202.0]]
    assert len(fill["Metal3"]) == 2
    assert sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in fill["Metal3"]) == pytest.approx(3.0)


# Independence from the tool
def test_judge_imports_nothing_from_the_tool():
    for name in JUDGE_FILES:
        tree = ast.parse((MEASURE / name).read_text())
        for node in ast.walk(tree):
            modules = [alias.name for alias in node.names] if isinstance(node, ast.Import) else \
                [node.module or ""] if isinstance(node, ast.ImportFrom) else []
            assert not any(module.split(".")[0] == "alruba_fin" for module in modules), name
        assert "alruba_fin" not in (MEASURE / name).read_text(), name


def test_judge_runs_with_the_tool_unimportable(tmp_path):
    poisoned = tmp_path / "poisoned" / "alruba_fin"
    poisoned.mkdir(parents=True)
    (poisoned / "__init__.py").write_text("raise ImportError('the judge imported alruba_fin')\n")
    result = judge(tmp_path, PYTHONPATH=str(poisoned.parent))
    assert "6_final.odb is missing" in result.stderr, result.stderr
    script = (f"import sys; sys.path[:0] = [{str(poisoned.parent)!r}, {str(MEASURE)!r}]\n"
              "import fill_to_wiring, grounded_fill\n"
              "print(sorted(name for name in sys.modules if name.startswith('alruba_fin')))\n")
    result = run([PYTHON_EXE, "-c", script])
    assert result.returncode == 0 and result.stdout.strip() == "[]", result.stderr
