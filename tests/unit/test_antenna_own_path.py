"""Diode nets routed along their own former path, and their retry from a fresh global route."""

import json
import os
import pathlib
import re
import shutil
import subprocess
import time
import types

import pytest

from alruba_fin import antenna, changes
from alruba_fin.context import Context, OpenRoad
from alruba_fin.kit import load_kit
from alruba_fin.snapshot import load_snapshot

ROOT = pathlib.Path(__file__).resolve().parents[2]
ODB = ROOT / "alruba_fin" / "odb"
TINY = ROOT / "tests" / "cases" / "tiny_block.py"
PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"

# Same lowered limit as the session tests: joined (1.55) and keep (0.86)
# both break it on Metal2.
LOW_RATIO = 0.8


def openroad(*args, timeout=600):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    return subprocess.run([binary, "-python", "-exit", "-no_init", "-no_splash", *map(str, args)],
                          capture_output=True, text=True, timeout=timeout)


def must(done):
    if done.returncode != 0:
        pytest.fail(f"openroad failed ({done.returncode}):\n{done.stdout[-3000:]}{done.stderr[-3000:]}")
    return done


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    for path in (TECH_LEF, CELL_LEF):
        if not path.is_file():
            pytest.fail(f"{path} is missing (is FLOW_HOME set?), so this test cannot run")
    folder = tmp_path_factory.mktemp("antenna_own_path")
    database = folder / "tiny.odb"
    must(openroad(TINY, TECH_LEF, CELL_LEF, database))
    must(openroad(ODB / "export.py", database, folder / "snapshot"))
    text = (ROOT / "kit" / "ihp-sg13g2.toml").read_text()
    low, count = re.subn(r"^metal_cum_ratio = \{ value = 200\.0", f"metal_cum_ratio = {{ value = {LOW_RATIO}",
                         text, flags=re.MULTILINE)
    assert count == 1, "the kit file's metal_cum_ratio line has changed"
    (folder / "kit.toml").write_text(low)
    return folder, database, load_kit(folder / "kit.toml"), load_snapshot(folder / "snapshot")


def make_context(tiny, name):
    folder, database, kit, snapshot = tiny
    work = folder / name
    work.mkdir()
    settings = types.SimpleNamespace(database=database, tech_lef=TECH_LEF, cell_lef=[CELL_LEF],
                                     dont_touch=[], corners=None, workers=4)
    return Context(settings=settings, kit=kit, snapshot=snapshot, reference=None, workdir=work,
                   openroad=OpenRoad(work / "logs"), deadline=time.monotonic() + 900)


def no_jumper(self, name, violations, shapes_of):
    return None, [], "no legal jumper (test)"


def session_file(context, number, name):
    path = pathlib.Path(context.workdir) / f"session_{number}" / name
    if not path.is_file():
        pytest.fail(f"{path} was not written")
    return json.loads(path.read_text())


def pin_rects(master, pin):
    """Metal1 rectangles of a cell pin from the cell LEF, in database units."""
    text = CELL_LEF.read_text()
    macro = re.search(rf"^MACRO {master}\n(.*?)^END {master}\n", text, flags=re.MULTILINE | re.DOTALL)
    assert macro, f"{master} is not in {CELL_LEF}"
    body = re.search(rf"^\s*PIN {pin}\n(.*?)^\s*END {pin}\n", macro.group(1), flags=re.MULTILINE | re.DOTALL)
    assert body, f"{master} has no pin {pin}"
    rects, layer = [], None
    for line in body.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "Metal1":
            rects.append([round(float(value) * 1000) for value in words[1:5]])
    assert rects, f"{master}/{pin} has no Metal1 shape"
    return rects


def via1_points(wire):
    """Points where the wire drops a Via1, the only way down to a cell pin."""
    points = []
    for previous, operation in zip(wire, wire[1:]):
        if operation[0] == "TECH_VIA" and operation[1].startswith("Via1") and previous[0] == "POINT":
            points.append(tuple(previous[1:3]))
    return points


def connected_diodes(wire, diodes):
    """Diode instances whose pin a Via1 of the wire lands on."""
    found = []
    for record in diodes:
        if record["orient"] != "R0":
            pytest.fail(f"{record['inst']} is placed {record['orient']}, which this check does not transform")
        x0, y0 = record["origin"]
        rects = [(x0 + a, y0 + b, x0 + c, y0 + d) for a, b, c, d in pin_rects(record["master"], record["pin"])]
        if any(a <= x <= c and b <= y <= d for x, y in via1_points(wire) for a, b, c, d in rects):
            found.append(record["inst"])
    return found


def diode_key(record):
    return record["inst"], record["master"], tuple(record["origin"]), record["orient"], record["pin"]


# First session, diode on its own path

@pytest.fixture(scope="module")
def own_path(tiny):
    context = make_context(tiny, "work_own")
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(antenna.JumperPlanner, "plan", no_jumper)
        result = antenna.repair_antennas(context)
    return context, result


def test_diode_net_is_routed_along_its_own_path(own_path):
    context, result = own_path
    report = result.report
    assert [(item["net"], item["method"], item["session"], item["path"]) for item in report["repairs"]] == \
        [("joined", "diode", 1, "own")]
    assert [session["session"] for session in report["sessions"]] == [1]
    assert report["sessions"][0]["diode_nets_on_own_path"] == 1

    routed = session_file(context, 1, "result.json")
    assert routed["own_path"] == ["joined"]
    assert "joined" not in routed["unrouted"]
    assert not [marker for marker in routed["markers"] if "joined" in marker["sources"]]

    job = session_file(context, 1, "job.json")
    assert job["targets"] == ["joined"]
    assert job["reroute"] == ["joined"]
    assert job["keep_path"] == ["joined"]
    assert job["wires"] == {}


def test_own_path_diode_is_connected_and_repairs_the_gate(own_path):
    context, result = own_path
    report = result.report
    job = session_file(context, 1, "job.json")
    diodes = [record for record in result.records if record["record"] == "diode"]
    wiring = [record for record in result.records if record["record"] == "wiring"]
    assert diodes and sorted(map(diode_key, diodes)) == sorted(map(diode_key, job["diodes"]))
    assert [(record["net"], record["reason"]) for record in wiring] == [("joined", "diode")]
    assert wiring[0]["wire"] == session_file(context, 1, "result.json")["wires"]["joined"]
    assert sorted(connected_diodes(wiring[0]["wire"], diodes)) == sorted(record["inst"] for record in diodes)

    assert report["repairs"][0]["ratio_after"] <= LOW_RATIO
    assert [(item["net"], item["cause"]) for item in report["unfixable"]] == [("keep", "dont-touch net")]
    assert [item["net"] for item in report["violations_after"]["list"]] == ["keep"]


def test_replayed_own_path_repair_passes(tiny, own_path):
    folder, database, kit, snapshot = tiny
    _, result = own_path
    replay = folder / "replay_own"
    changes.write_changes(folder / "own.jsonl", changes.header(snapshot.block, snapshot.fingerprint),
                          result.records)
    must(openroad(ODB / "apply.py", folder / "own.jsonl", database, replay))
    must(openroad(ODB / "export.py", replay / "6_final.odb", replay / "snapshot"))
    after = load_snapshot(replay / "snapshot")

    changed = sorted(name for name, net in snapshot.nets.items() if after.nets[name].wire != net.wire)
    assert changed == ["joined"]
    assert {violation.net for violation in antenna.AntennaModel(kit, after).violations()} == {"keep"}


# Retry from a fresh global route

def spoil_first_session(kind, r0_wire):
    """Makes the first session's result report a failure of the own-path route."""
    def spoil(result):
        assert "joined" in result["own_path"]
        if kind == "unrouted":
            result["unrouted"].append("joined")
        elif kind == "marker":
            result["markers"].append({"type": "Metal Spacing", "sources": ["joined", "keep"],
                                      "layer": "Metal2", "box": [5600, 4100, 5900, 4300]})
        else:
            # R0's wiring never comes down to Metal1 near the diode, so its pin is left open
            result["wires"]["joined"] = r0_wire
    return spoil


@pytest.mark.parametrize("kind", ["unrouted", "marker", "unconnected"])
def test_failed_own_path_is_retried_free_with_the_same_diodes(tiny, monkeypatch, kind):
    _, _, _, snapshot = tiny
    context = make_context(tiny, f"work_retry_{kind}")
    real_run = antenna.Session.run
    spoil = spoil_first_session(kind, snapshot.nets["joined"].wire)

    def run(self, repairs, settled=()):
        result = real_run(self, repairs, settled)
        if self.number == 1:
            spoil(result)
        return result

    monkeypatch.setattr(antenna.JumperPlanner, "plan", no_jumper)
    monkeypatch.setattr(antenna.Session, "run", run)
    result = antenna.repair_antennas(context)
    report = result.report

    # Session 1 routed the diode net on its own path
    first = session_file(context, 1, "job.json")
    assert first["keep_path"] == ["joined"]
    assert first["diodes"]

    # Session 2 routes it again from a fresh global route with the same diodes
    assert [session["session"] for session in report["sessions"]] == [1, 2]
    second = session_file(context, 2, "job.json")
    assert "joined" in second["reroute"]
    assert "joined" not in second["keep_path"]
    assert sorted(map(diode_key, second["diodes"])) == sorted(map(diode_key, first["diodes"]))
    assert "joined" not in session_file(context, 2, "result.json")["own_path"]
    assert report["sessions"][1]["diode_nets_on_own_path"] == 0

    # The repair ends in session 2 on the free path
    assert [(item["net"], item["method"], item["session"], item["path"]) for item in report["repairs"]] == \
        [("joined", "diode", 2, "free")]
    diodes = [record for record in result.records if record["record"] == "diode"]
    wiring = [record for record in result.records if record["record"] == "wiring"]
    assert sorted(map(diode_key, diodes)) == sorted(map(diode_key, first["diodes"]))
    assert [record["net"] for record in wiring] == ["joined"]
    assert wiring[0]["wire"] == session_file(context, 2, "result.json")["wires"]["joined"]
    assert sorted(connected_diodes(wiring[0]["wire"], diodes)) == sorted(record["inst"] for record in diodes)
    assert [item["net"] for item in report["violations_after"]["list"]] == ["keep"]
    assert [item["net"] for item in report["unfixable"]] == ["keep"]
