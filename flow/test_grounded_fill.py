"""The all-metal judge on bad inputs, its fill layers, its via metal on a tiny block, and its independence."""

import ast
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

FLOW_DIR = Path(__file__).resolve().parent
MEASURE = FLOW_DIR / "measure"
PYTHON_EXE = os.environ.get("PYTHON_EXE", sys.executable)
SETTINGS = FLOW_DIR.parent / "tests" / "cases" / "imgpipe-reduced.toml"
JUDGE_FILES = ("metal_view.py", "fill_to_wiring.py", "via_metal.py", "via_stretch.py")
METAL_FILL = {"Metal1": [8, 22], "Metal2": [10, 22], "Metal3": [30, 22], "Metal4": [50, 22],
              "Metal5": [67, 22], "TopMetal1": [126, 22], "TopMetal2": [134, 22]}


def run(command, **options):
    return subprocess.run(list(map(str, command)), capture_output=True, text=True, timeout=300, **options)


def judge(build, **environment):
    return run([sys.executable, MEASURE / "metal_view.py", build, SETTINGS, "fin"],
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
def test_metal_view_refuses_a_missing_database(tmp_path):
    result = judge(tmp_path)
    assert result.returncode != 0 and "6_final.odb is missing" in result.stderr, result.stderr


def test_metal_view_refuses_a_missing_gds(tmp_path):
    stage_files(tmp_path, ["6_final.odb"])
    result = judge(tmp_path)
    assert result.returncode != 0 and "6_final.gds is missing" in result.stderr, result.stderr


def test_metal_view_refuses_a_stage_without_signoff_sessions(tmp_path):
    stage_files(tmp_path)
    result = judge(tmp_path)
    assert result.returncode != 0 and "no signoff timing session" in result.stderr, result.stderr


def test_metal_view_refuses_a_session_with_a_missing_file(tmp_path):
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


def test_metal_view_refuses_an_unreadable_settings_file(tmp_path):
    bad = tmp_path / "bad.toml"
    bad.write_text("[block\n")
    result = run([sys.executable, MEASURE / "metal_view.py", tmp_path, bad, "fin"])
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
              "import metal_view\n"
              "log = '[WARNING STA-1650] /w/slow.spef line 9821, net bogus not found.\\nsetup_wns 0.29\\n'\n"
              "print(len(metal_view.spef_warnings(log, '/w/slow.spef')),"
              " len(metal_view.spef_warnings(log, '/w/fast.spef')))\n")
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
              "import fill_to_wiring, metal_view\n"
              "print(sorted(name for name in sys.modules if name.startswith('alruba_fin')))\n")
    result = run([PYTHON_EXE, "-c", script])
    assert result.returncode == 0 and result.stdout.strip() == "[]", result.stderr


# Dangling metal
def floating_of(tmp_path, text):
    spef = tmp_path / "net.spef"
    spef.write_text(text)
    script = (f"import sys; sys.path.insert(0, {str(MEASURE)!r})\n"
              f"import metal_view\nprint(*metal_view.floating({str(spef)!r}))\n")
    result = run([sys.executable, "-c", script])
    assert result.returncode == 0, result.stderr
    lost, total, nodes = result.stdout.split()
    return float(lost), float(total), int(nodes)


SPEF_NET = """*D_NET *7 0.0031
*CONN
*I *1:Y O *D inv
*I *2:A I *D inv
*CAP
1 *1:Y 0.001
2 *7:3 0.001
3 *7:5 0.0005
4 *7:9 0.0005
5 *7:3 *8:2 0.0002
*RES
1 *1:Y *7:3 1.5
2 *7:3 *2:A 1.0
3 *7:3 *7:5 0.1
{extra}*END
"""


def test_metal_off_its_net_tree_is_counted(tmp_path):
    assert floating_of(tmp_path, SPEF_NET.format(extra="")) == pytest.approx((0.0005, 0.003, 1))
    assert floating_of(tmp_path, SPEF_NET.format(extra="4 *7:5 *7:9 0.1\n")) == pytest.approx((0.0, 0.003, 0))


# Via metal on the tiny block
ENCLOSURES = """
import json, sys
sys.path.insert(0, sys.argv[1])
import klayout.db as kdb
import odb
import via_metal

source, folder = sys.argv[2:4]
for case in ("stub", "half", "wire"):
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    net = block.findNet("joined")
    _, layer, enclosure = next(item for item in via_metal.net_metal(net)[1]
                               if item[0] == "via" and item[1].getName() == "Metal2")
    centre = enclosure.center()
    half = 50 if case == "half" else 100
    stub = kdb.Box(centre.x, centre.y - half, centre.x + 2000, centre.y + half)
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    if case == "wire":
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(stub.left, centre.y, 0)
        encoder.addPoint(stub.right, centre.y, 0)
    else:
        via_metal.draw(encoder, layer, stub, stub.area(), "start")
    encoder.end()
    odb.write_db(database, f"{folder}/{case}.odb")
"""

EXTRACT = """
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
"""


def openroad(*arguments, **environment):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    done = subprocess.run(["openroad", *map(str, arguments)], capture_output=True, text=True, timeout=300,
                          env=dict(os.environ, **environment))
    assert done.returncode == 0, done.stdout + done.stderr
    return done.stdout


def joined_capacitance(spef):
    text = spef.read_text()
    index = re.search(r"^(\*\d+) joined$", text, re.M).group(1)
    return float(re.search(rf"^\*D_NET {re.escape(index)} (\S+)$", text, re.M).group(1))


@pytest.mark.needs_openroad
def test_via_metal_joins_its_net_and_charges_like_wire(tmp_path):
    """A drawn rectangle costs what a plain wire of its area costs, and every piece hangs on its net."""
    tiny = tmp_path / "tiny.odb"
    openroad("-python", "-exit", "-no_init", "-no_splash", FLOW_DIR.parent / "tests" / "cases" / "tiny_block.py",
             kit() / "lef" / "sg13g2_tech.lef", kit() / "lef" / "sg13g2_stdcell.lef", tiny)
    script = tmp_path / "enclosures.py"
    script.write_text(ENCLOSURES)
    openroad("-python", "-exit", "-no_init", "-no_splash", script, MEASURE, tiny, tmp_path)
    counts = tmp_path / "counts.json"
    printed = openroad("-python", "-exit", "-no_init", "-no_splash", MEASURE / "via_metal.py", tiny,
                       tmp_path / "metal.odb", counts)
    assert "via metal nets" in printed
    assert json.loads(counts.read_text()).get("via Metal2", 0) > 0

    extraction = tmp_path / "extract.tcl"
    extraction.write_text(EXTRACT)
    capacitance = {}
    for case, database in (("bare", tiny), ("stub", tmp_path / "stub.odb"), ("half", tmp_path / "half.odb"),
                           ("wire", tmp_path / "wire.odb"), ("metal", tmp_path / "metal.odb")):
        spef = tmp_path / f"{case}.spef"
        openroad("-no_init", "-exit", extraction, ODB=str(database), SPEF=str(spef),
                 RULES=str(kit() / "IHP_rcx_patterns.rules"))
        capacitance[case] = joined_capacitance(spef)
    assert capacitance["stub"] > capacitance["bare"]
    assert capacitance["stub"] == pytest.approx(capacitance["wire"], rel=1e-3)
    # half the area, about half the charge
    added = {case: capacitance[case] - capacitance["bare"] for case in ("stub", "half")}
    assert added["half"] == pytest.approx(added["stub"] / 2, rel=0.2)
    assert capacitance["metal"] > capacitance["bare"]
    assert floating_of(tmp_path, (tmp_path / "metal.spef").read_text())[2] == 0
