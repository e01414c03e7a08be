"""The run and replay commands end to end on the tiny block."""

import json
import pathlib
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from tiny_tool import (CELL_GDS, CELL_LEF, LAYER_MAP, PLATFORM, TECH_LEF, build, one_line,  # noqa: E402
                  tool, tree)

from alruba_fin import changes, cli, run  # noqa: E402
from alruba_fin.context import StepResult  # noqa: E402

RULES = PLATFORM / "IHP_rcx_patterns.rules"
SLOW = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
FAST = PLATFORM / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"


def extract(database, target):
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {database}\ndefine_process_corner -ext_model_index 0 X\n"
                      f"extract_parasitics -ext_model_file {RULES}\nwrite_spef {target}\n")
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    done = subprocess.run([binary, "-exit", "-no_init", "-no_splash", str(script)],
                          capture_output=True, text=True, timeout=300)
    if done.returncode != 0 or not target.is_file():
        pytest.fail(f"extraction failed:\n{done.stdout}{done.stderr}")
    return target


@pytest.fixture(scope="module")
def inputs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("inputs")
    database = build(folder)
    spef = extract(database, folder / "tiny.spef")
    spef.with_suffix(".sdc").write_text("create_clock -name clk -period 5\n")
    return folder, database, spef


def settings_file(folder, database, spef, output, steps=(), sdc=None, time_limit_min=30):
    text = f"""[block]
kit = "ihp-sg13g2"
database = "{database}"
tech_lef = "{TECH_LEF}"
cell_lef = ["{CELL_LEF}"]
cell_gds = ["{CELL_GDS}"]
layer_map = "{LAYER_MAP}"

[[corner]]
name = "slow"
role = "slow"
liberty = ["{SLOW}"]
spef = "{spef}"
rcx_rules = "{RULES}"

[[corner]]
name = "fast"
role = "fast"
liberty = ["{FAST}"]
spef = "{spef}"
rcx_rules = "{RULES}"

[[mode]]
name = "func"
sdc = ["{sdc or pathlib.Path(spef).with_suffix('.sdc')}"]

[edit]
steps = {json.dumps(list(steps))}
time_limit_min = {time_limit_min}

[output]
folder = "{output}"
"""
    path = folder / "block.toml"
    path.write_text(text)
    return path


def test_no_edit_run_passes_r0_through(inputs, tmp_path):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out")
    done = tool("run", config)
    assert done.returncode == 0, done.stdout + done.stderr
    output = tmp_path / "out"
    for name in ("6_final.odb", "6_final.def", "6_final.gds", "changes.jsonl", "report.json",
                 "report.txt", "snapshot/meta.json", "logs"):
        assert (output / name).exists(), name
    assert not (output / "work").exists()
    assert len((output / "changes.jsonl").read_text().splitlines()) == 1
    report = json.loads((output / "report.json").read_text())
    assert report["result"]["fingerprint"] == report["inputs"]["fingerprint"]
    assert set(report) >= {"inputs", "order", "steps", "antenna", "vias", "fill", "timing"}
    assert [step["step"] for step in report["steps"]] == ["snapshot", "write", "total"]

    # Replay of the written list on another copy gives the same database
    copy = tmp_path / "copy.odb"
    shutil.copyfile(database, copy)
    again = tool("replay", output / "changes.jsonl", copy, "--out", tmp_path / "again")
    assert again.returncode == 0, again.stdout + again.stderr
    assert (tmp_path / "again" / "6_final.def").read_text() == \
        (output / "6_final.def").read_text()


@pytest.mark.parametrize("fault, named", [("unplaced", "u3"), ("unrouted", "joined"),
                                          ("open", "joined")])
def test_run_refuses_a_faulty_database(inputs, tmp_path, fault, named):
    folder, _, spef = inputs
    database = build(tmp_path, fault)
    config = settings_file(tmp_path, database, spef, tmp_path / "out")
    before = tree(tmp_path)
    done = tool("run", config)
    assert done.returncode == 2, done.stdout + done.stderr
    line = one_line(done)
    assert database.name in line and named in line, line
    assert tree(tmp_path) == before


@pytest.mark.parametrize("change, fault", [
    (lambda text: text.replace('*DESIGN "tiny"', '*DESIGN "other"'), "design other"),
    (lambda text: text.replace(" joined\n", " joined_renamed\n", 1), "joined_renamed"),
])
def test_run_refuses_a_spef_of_another_block(inputs, tmp_path, change, fault):
    folder, database, spef = inputs
    bad = tmp_path / "bad.spef"
    bad.write_text(change(spef.read_text()))
    assert bad.read_text() != spef.read_text()
    config = settings_file(tmp_path, database, bad, tmp_path / "out",
                           sdc=spef.with_suffix(".sdc"))
    before = tree(tmp_path)
    done = tool("run", config)
    assert done.returncode == 2, done.stdout + done.stderr
    line = one_line(done)
    assert "bad.spef" in line and fault in line, line
    assert tree(tmp_path) == before


def test_run_refuses_a_used_output_folder(inputs, tmp_path):
    folder, database, spef = inputs
    (tmp_path / "out").mkdir()
    (tmp_path / "out" / "notes.txt").write_text("kept\n")
    done = tool("run", settings_file(tmp_path, database, spef, tmp_path / "out"))
    assert done.returncode == 2 and "not empty" in one_line(done)
    assert (tmp_path / "out" / "notes.txt").read_text() == "kept\n"


def test_a_crashing_step_exits_one_and_writes_no_layout(inputs, tmp_path, monkeypatch, capsys):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["vias"])

    def crash(context):
        raise RuntimeError("planted fault")

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: None)
    monkeypatch.setattr(run, "step_function", lambda step: crash)
    assert cli.main(["run", str(config)]) == 1
    assert "planted fault" in capsys.readouterr().err
    output = tmp_path / "out"
    assert not any((output / name).exists() for name in ("6_final.odb", "6_final.def", "6_final.gds"))
    # the work folder keeps the logs that a failure names
    assert (output / "work").is_dir()
    assert json.loads((output / "report.json").read_text())["status"] == "failed"


def test_steps_get_the_context_and_their_records_are_written(inputs, tmp_path, monkeypatch):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["fill", "guard"])
    seen = []

    def fill(context):
        seen.append(("fill", context.snapshot.block, len(context.records)))
        return StepResult(records=[changes.fill_record("Metal5", [[3000, 3000, 6000, 6000]]),
                                   changes.fill_record("Metal4", [[3000, 3000, 6000, 6000]])],
                          report={"moved_out_of_keep_outs": 3})

    def guard(context):
        seen.append(("guard", len(context.records), context.scratch_database is not None))
        return StepResult(records=context.records[:1], report={"rounds": []})

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: "views")
    monkeypatch.setattr(run, "step_function", {"fill": fill, "guard": guard}.get)
    assert cli.main(["run", str(config)]) == 0
    assert seen == [("fill", "tiny", 0), ("guard", 2, True)]
    output = tmp_path / "out"
    _, records = changes.read_changes(output / "changes.jsonl")
    assert records == [changes.fill_record("Metal5", [[3000, 3000, 6000, 6000]])]
    assert "LAYER Metal5 RECT ( 3000 3000 ) ( 6000 6000 )" in (output / "6_final.def").read_text()
    report = json.loads((output / "report.json").read_text())
    assert report["order"]["figures"]["fill moved out of keep-outs"] == 3
    assert [step["step"] for step in report["steps"]] == ["snapshot", "reference timing", "fill",
                                                          "guard", "write", "total"]


def test_the_guard_runs_after_the_time_limit(inputs, tmp_path, monkeypatch, capsys):
    """Steps after the limit are skipped, but never the guard, so no edit is written untimed."""
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["fill", "guard"],
                           time_limit_min=1e-6)
    seen = []

    def step(name):
        def function(context):
            seen.append(name)
            return StepResult(records=list(context.records), report={"rounds": []})
        return function

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: "views")
    monkeypatch.setattr(run, "step_function", step)
    assert cli.main(["run", str(config)]) == 0
    assert seen == ["guard"]
    assert "fill: skipped, run time limit reached" in capsys.readouterr().out
    report = json.loads((tmp_path / "out" / "report.json").read_text())
    assert report["fill"] == {"skipped": "run time limit reached before the step"}


def test_a_guard_left_over_its_bar_exits_three(inputs, tmp_path, monkeypatch, capsys):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["guard"])
    over = [{"check": "hold", "view": "func-fast", "worst_ns": 0.01, "worst_floor_ns": 0.02}]

    def guard(context):
        return StepResult(records=[], report={"rounds": [], "still_over": over})

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: "views")
    monkeypatch.setattr(run, "step_function", lambda step: guard)
    assert cli.main(["run", str(config)]) == run.TIMING_OVER == 3
    assert "hold func-fast over the bar" in capsys.readouterr().out
    output = tmp_path / "out"
    assert (output / "6_final.odb").is_file()
    assert json.loads((output / "report.json").read_text())["status"] == "timing over"


def test_a_window_left_short_by_the_refill_exits_four(inputs, tmp_path, monkeypatch, capsys):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["guard"])
    short = [{"layer": "Metal2", "window": [0, 0], "density": 0.21, "minimum": 0.25}]

    def guard(context):
        return StepResult(records=[], report={"rounds": [], "still_over": [], "density_after_refill": short})

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: "views")
    monkeypatch.setattr(run, "step_function", lambda step: guard)
    assert cli.main(["run", str(config)]) == run.DENSITY_OVER == 4
    assert "1 density windows are under their minimum" in capsys.readouterr().out
    assert json.loads((tmp_path / "out" / "report.json").read_text())["status"] == "density over"


def test_command_line_faults_give_one_line(capsys):
    assert cli.main(["replay", "a.jsonl", "b.odb"]) == 2
    assert cli.main(["launch"]) == 2
    lines = [line for line in capsys.readouterr().err.splitlines() if line.strip()]
    assert len(lines) == 2 and all(line.startswith("alruba-fin: error:") for line in lines)


def stub_wire(snapshot):
    """The joined net's wire cut back to its first via, which leaves u2/A open."""
    wire = snapshot.nets["joined"].wire
    return wire[:wire.index(["TECH_VIA", "Via1_YY"]) + 1]


@pytest.mark.parametrize("open_wire", [False, True])
def test_vias_see_the_antenna_records_and_opens_are_caught(inputs, tmp_path, monkeypatch,
                                                         capsys, open_wire):
    folder, database, spef = inputs
    config = settings_file(tmp_path, database, spef, tmp_path / "out", steps=["antenna", "vias"])
    seen = {}

    def antenna(context):
        net = context.snapshot.nets["joined"]
        x, y = net.vias[-1]["x"], net.vias[-1]["y"]
        # A Metal1 stub beyond the last via keeps the net whole
        wire = stub_wire(context.snapshot) if open_wire else net.wire + [["POINT", x + 400, y]]
        seen["r0"] = context.snapshot.fingerprint
        seen["wire"] = wire
        return StepResult(records=[changes.wiring_record("joined", "jumper", wire)])

    def vias(context):
        seen["vias"] = context.snapshot.fingerprint
        seen["vias wire"] = context.snapshot.nets["joined"].wire
        return StepResult()

    import alruba_fin.timing as timing

    monkeypatch.setattr(timing, "time_reference", lambda context: None)
    monkeypatch.setattr(run, "step_function", {"antenna": antenna, "vias": vias}.get)
    status = cli.main(["run", str(config)])
    if open_wire:
        assert status == 1
        assert "after antenna" in capsys.readouterr().err
        assert not (tmp_path / "out" / "6_final.odb").exists()
    else:
        assert status == 0
        assert seen["vias"] != seen["r0"] and seen["vias wire"] == seen["wire"]
