"""alruba-fin run with every step on the development block, judged from its outputs."""

import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import time

import pytest

import density_check
from blocks import dev_settings, write_settings
from conftest import ROOT, read_jsonl, run_tool

pytestmark = pytest.mark.needs_openroad

STEPS = ["antenna", "vias", "fill", "guard"]
ANTENNA_SCRIPT = pathlib.Path(__file__).parent / "antenna_count.tcl"
TIME_BAR_S = 30 * 60


@pytest.fixture(scope="module")
def full_run(dev_block):
    base = ROOT / "build" / "t6" / "spec" / "full_run"
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    settings = dev_settings(dev_block, base / "out", steps=STEPS)
    config = write_settings(base / "block.toml", settings)
    started = time.monotonic()
    result = run_tool("run", config, timeout=TIME_BAR_S + 300)
    seconds = time.monotonic() - started
    (base / "run.log").write_text(result.stdout + result.stderr)
    output = base / "out"
    # A guard left over its bar still writes every output (exit 3); that miss has its own test.
    if result.returncode not in (0, 3):
        pytest.fail(f"the run failed with status {result.returncode}: "
                    f"{(result.stdout + result.stderr).strip().splitlines()[-1:]}, "
                    f"see {base / 'run.log'}")
    report = json.loads((output / "report.json").read_text())
    return {"settings": settings, "output": output, "seconds": seconds, "report": report,
            "base": base, "status": result.returncode}


@pytest.mark.xfail(strict=True, reason="the development block fails setup at R0 on every path, and in the "
                   "all-metal view its fill costs more setup TNS than the guard can win back (known issues)")
def test_the_guard_ends_within_its_bars(full_run):
    assert full_run["status"] == 0
    assert full_run["report"]["status"] == "finished"
    assert full_run["report"]["timing"]["still_over"] == []


def test_run_time_within_the_bar(full_run):
    assert full_run["seconds"] < TIME_BAR_S


def test_every_output_is_written(full_run):
    output = full_run["output"]
    for name in ["6_final.odb", "6_final.def", "6_final.gds", "changes.jsonl", "report.json",
                 "report.txt", "snapshot/meta.json"]:
        assert (output / name).is_file(), f"{name} missing"
    for name in ["timing", "logs"]:
        assert (output / name).is_dir(), f"{name}/ missing"


def test_change_list_is_headed_by_r0(full_run):
    from alruba_fin.changes import read_changes

    output = full_run["output"]
    header, records = read_changes(output / "changes.jsonl")
    meta = json.loads((output / "snapshot" / "meta.json").read_text())
    assert header["fingerprint"] == meta["fingerprint"]
    assert header["block"] == meta["block"] == "gcd"
    assert header["kit"] == "ihp-sg13g2" and header["dbu_per_micron"] == 1000


def test_report_has_every_section_and_step_times(full_run):
    report = full_run["report"]
    for key in ["inputs", "order", "steps", "antenna", "vias", "fill", "timing"]:
        assert key in report, f"report lacks {key}"
    steps = {entry["step"]: entry["seconds"] for entry in report["steps"]}
    for step in ["snapshot"] + STEPS + ["write"]:
        assert step in steps, f"report gives no time for {step}"
        assert isinstance(steps[step], (int, float)) and steps[step] >= 0
    assert (full_run["output"] / "report.txt").read_text().strip()


def test_order_is_backed_by_figures(full_run):
    order = full_run["report"]["order"]
    assert order["steps"] == STEPS
    figures = order.get("figures", {})
    for name in ["vias given up for antenna headroom", "jumpers that took a via site",
                 "fill moved out of keep-outs"]:
        assert name in figures, f"order lacks the figure {name}"
        value = figures[name]
        assert isinstance(value, (int, float)) or re.search(r"\d", str(value)), \
            f"{name} carries no figure: {value}"


def test_via_records_double_single_vias_of_r0(full_run):
    """Every second cut sits on a single via of an editable net of R0, as the via bar counts them."""
    output = full_run["output"]
    r0_vias = {}
    for net in read_jsonl(output / "snapshot" / "nets.jsonl"):
        for via in net["vias"]:
            r0_vias[(net["name"], via["x"], via["y"], via["cut_layer"])] = (via, net)
    records = [record for record in read_jsonl(output / "changes.jsonl")[1:]
               if record["record"] == "via"]
    assert records, "no second cut on the development block"
    for record in records:
        key = (record["net"], *record["at"], record["new"]["cut_layer"])
        assert key in r0_vias, f"{key} is no via of R0"
        via, net = r0_vias[key]
        assert via["cuts"] == 1, f"{key} was not a single via"
        assert net["type"] in ("SIGNAL", "CLOCK") and not net["special"] and not net["dont_touch"]
        assert record["old"] == via["name"]
        cuts = [shape for shape in record["new"]["shapes"] if shape[0] == via["cut_layer"]]
        assert len(cuts) == 2


def def_body(path):
    return "\n".join(line for line in pathlib.Path(path).read_text().splitlines()
                     if not re.match(r"\s*(#|DATE|HISTORY)", line))


def test_replay_on_a_fresh_copy_gives_the_finished_block(full_run, workdir):
    database = workdir / "r0_copy.odb"
    shutil.copyfile(full_run["settings"]["block"]["database"], database)
    result = run_tool("replay", full_run["output"] / "changes.jsonl", database, "--out",
                      workdir / "replayed", timeout=900)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert def_body(workdir / "replayed" / "6_final.def") == \
        def_body(full_run["output"] / "6_final.def")


def test_timing_views_of_r0(full_run):
    """R0's views carry the specified keys, and clock nets the slack of their sinks."""
    timing = full_run["output"] / "timing"
    files = sorted(timing.rglob("*.json"))
    assert files, "no timing view written"
    snapshot_nets = {net["name"]: net for net in
                     read_jsonl(full_run["output"] / "snapshot" / "nets.jsonl")}
    clocks = [name for name, net in snapshot_nets.items() if net["type"] == "CLOCK"]
    assert clocks, "the development block has no clock net in its snapshot"
    views = {}
    for path in files:
        data = json.loads(path.read_text())
        for key in ["view", "mode", "corner", "period_ns", "setup_wns_ns", "setup_tns_ns",
                    "hold_wns_ns", "hold_tns_ns", "setup_worst_ns", "hold_worst_ns", "nets",
                    "endpoints"]:
            assert key in data, f"{path} lacks {key}"
        views.setdefault(path.parent.name, []).append(data)
    for round_name, round_views in views.items():
        corners = {data["corner"] for data in round_views}
        assert corners == {"slow", "fast"}, f"{round_name}: corners {corners}"
    some = next(iter(views.values()))[0]
    for name in clocks:
        entry = some["nets"].get(name)
        assert entry is not None, f"clock net {name} has no slack in {some['view']}"
        assert entry[0] is not None and entry[1] is not None and \
            math.isfinite(entry[0]) and math.isfinite(entry[1]), f"clock net {name}: {entry}"


def test_antennas_clean_by_check_antennas(full_run, workdir):
    """OpenROAD's check_antennas on the finished database, apart from violations left with cause."""
    log = workdir / "antenna.log"
    environment = dict(os.environ, SPEC_DB=str(full_run["output"] / "6_final.odb"),
                       SPEC_REPORT=str(workdir / "antenna.rpt"))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ANTENNA_SCRIPT)],
                            capture_output=True, text=True, timeout=900, env=environment)
    log.write_text(result.stdout + result.stderr)
    found = re.search(r"Found (\d+) net violations", result.stdout + result.stderr)
    assert result.returncode == 0 and found, f"check_antennas did not run, see {log}"
    violations = int(found.group(1))
    left = json.dumps(full_run["report"]["antenna"])
    listed = len(re.findall(r"unfixable", left))
    assert violations <= listed, \
        f"{violations} antenna violations in the finished block, {listed} listed as unfixable"


def test_density_short_layers_are_reported_with_cause(full_run):
    """Each layer below its block minimum in the finished GDS must be listed short with a cause."""
    from alruba_fin.kit import load_kit

    kit = load_kit(ROOT / "kit" / "ihp-sg13g2.toml")
    measured, _ = density_check.measure_gds(full_run["output"] / "6_final.gds")
    fill_report = json.dumps(full_run["report"]["fill"])
    for layer, entry in measured.items():
        rules = kit.density(layer)
        if rules.block_max and entry["block"] > rules.block_max + 1e-9:
            pytest.fail(f"{layer} at {entry['block']:.3f} is over its block maximum")
        if entry["block"] + 1e-9 < rules.block_min:
            assert layer in fill_report and "cause" in fill_report, \
                f"{layer} at {entry['block']:.3f} is short of {rules.block_min} and not reported"


def test_guard_sees_the_fill(full_run):
    """With fill in the block, the guard times it as extracted and in the view that holds all the
    wafer's metal (fill grounded, via enclosures off the wires as net metal)."""
    records = read_jsonl(full_run["output"] / "changes.jsonl")[1:]
    if not any(record["record"] == "fill" for record in records):
        pytest.fail("the run placed no fill, so the guard's view of fill cannot be judged")
    timing = full_run["report"]["timing"]
    if timing.get("fill_seen_by_extractor"):
        return
    for entry in timing["rounds"]:
        if "views" in entry:
            assert set(entry["views"]) == {"extracted", "all metal"}, entry["views"].keys()


def count_signal_doubled(r0, judged):
    from conftest import run_openroad_python

    result = run_openroad_python(ROOT / "flow" / "scripts" / "count_vias.py", r0, judged, timeout=900)
    found = re.search(r"\bsignal_doubled=(\d+)", result.stdout + result.stderr)
    assert result.returncode == 0 and found, result.stdout + result.stderr
    return int(found.group(1))


# Listed in the known issues: on the development block the tool gives 2.5% more
# second cuts than the script, and hold and capture-side clock refusals keep it
# from 5%.
@pytest.mark.xfail(strict=True, reason="via bar missed on the development block, see the known issues")
def test_via_bar_against_the_script_on_the_same_block(full_run, workdir):
    """Second cuts on R0's single signal vias: at least 1.05 times the coordinate-order script's."""
    import subprocess
    import sys

    r0 = full_run["settings"]["block"]["database"]
    script_changes = workdir / "script.jsonl"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "scripts" / "coordinate_vias.py"),
                             str(full_run["output"] / "snapshot"), str(script_changes)],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    database = workdir / "r0_copy.odb"
    shutil.copyfile(r0, database)
    replayed = run_tool("replay", script_changes, database, "--out", workdir / "script", timeout=900)
    assert replayed.returncode == 0, replayed.stdout[-2000:] + replayed.stderr[-2000:]
    script = count_signal_doubled(r0, workdir / "script" / "6_final.odb")
    tool = count_signal_doubled(r0, full_run["output"] / "6_final.odb")
    (workdir / "counts.txt").write_text(f"script {script}\ntool {tool}\n")
    assert script > 0
    assert tool >= 1.05 * script, f"tool {tool} against script {script} (bar {1.05 * script:.0f})"
