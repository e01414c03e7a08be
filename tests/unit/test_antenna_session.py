"""Antenna repair through the scratch routing session, on a tiny routed block."""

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

# On the tiny block the gates' own Metal2 stands at 1.55 (joined) and 0.86
# (keep, dont-touch); a limit of 0.8 makes both violations and leaves room
# for a jumper, whose shortest legal stub stands at 0.6.
LOW_RATIO = 0.8


def openroad(*args, timeout=600):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    done = subprocess.run([binary, "-python", "-exit", "-no_init", "-no_splash", *map(str, args)],
                          capture_output=True, text=True, timeout=timeout)
    return done


def must(done):
    if done.returncode != 0:
        pytest.fail(f"openroad failed ({done.returncode}):\n{done.stdout[-3000:]}{done.stderr[-3000:]}")
    return done


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    for path in (TECH_LEF, CELL_LEF):
        if not path.is_file():
            pytest.fail(f"{path} is missing (is FLOW_HOME set?), so this test cannot run")
    folder = tmp_path_factory.mktemp("antenna_tiny")
    database = folder / "tiny.odb"
    must(openroad(TINY, TECH_LEF, CELL_LEF, database))
    must(openroad(ODB / "export.py", database, folder / "snapshot"))
    text = (ROOT / "kit" / "ihp-sg13g2.toml").read_text()
    low, count = re.subn(r"^metal_cum_ratio = \{ value = 200\.0", f"metal_cum_ratio = {{ value = {LOW_RATIO}",
                         text, flags=re.MULTILINE)
    assert count == 1, "the kit file's metal_cum_ratio line has changed"
    (folder / "kit.toml").write_text(low)
    return folder, database, load_kit(folder / "kit.toml"), load_snapshot(folder / "snapshot")


@pytest.fixture(scope="module")
def repaired(tiny):
    folder, database, kit, snapshot = tiny
    work = folder / "work"
    work.mkdir()
    settings = types.SimpleNamespace(database=database, tech_lef=TECH_LEF, cell_lef=[CELL_LEF],
                                     dont_touch=[], corners=None)
    context = Context(settings=settings, kit=kit, snapshot=snapshot, reference=None, workdir=work,
                      openroad=OpenRoad(work / "logs"), deadline=time.monotonic() + 900)
    return antenna.repair_antennas(context)


def test_violations_before(tiny):
    _, _, kit, snapshot = tiny
    found = antenna.AntennaModel(kit, snapshot).violations()
    assert {(v.net, v.gate, v.layer) for v in found} == {("joined", "u2/A", "Metal2"),
                                                          ("keep", "u3/A", "Metal2")}


def test_repair_report(repaired):
    report = repaired.report
    assert report["violations_before"]["pins"] == 2
    assert [(item["net"], item["cause"]) for item in report["unfixable"]] == [("keep", "dont-touch net")]
    assert [(item["net"], item["method"]) for item in report["repairs"]] == [("joined", "jumper")]
    assert report["repairs"][0]["ratio_after"] <= 0.9 * LOW_RATIO
    assert [item["net"] for item in report["violations_after"]["list"]] == ["keep"]
    assert len(report["sessions"]) == 1
    session = report["sessions"][0]
    assert session["router_markers"] == 0 and session["moved_nets"] == 0
    assert session["jumpers_kept_as_planned"] == 1
    assert report["moved_nets"] == []
    assert [record["record"] for record in repaired.records] == ["wiring"]
    assert repaired.records[0]["net"] == "joined" and repaired.records[0]["reason"] == "jumper"


def test_replayed_block_is_repaired_and_clean(tiny, repaired):
    folder, database, kit, snapshot = tiny
    replay = folder / "replay"
    changes.write_changes(folder / "changes.jsonl", changes.header(snapshot.block, snapshot.fingerprint),
                          repaired.records)
    must(openroad(ODB / "apply.py", folder / "changes.jsonl", database, replay))
    must(openroad(ODB / "export.py", replay / "6_final.odb", replay / "snapshot"))
    after = load_snapshot(replay / "snapshot")

    # Only the repaired net's wiring differs, and it passes
    changed = sorted(name for name, net in after.nets.items() if net.wire != snapshot.nets[name].wire)
    assert changed == ["joined"]
    model = antenna.AntennaModel(kit, after)
    assert {v.net for v in model.violations()} == {"keep"}

    # The router's own checker finds nothing new on the replayed block. The
    # tiny block's wires chain several vias in one path, which the router's
    # reader misplaces, so its markers on untouched nets are compared, not zero.
    script = folder / "check_drc.py"
    script.write_text(
        "import sys\nfrom openroad import Design, Tech\n"
        "tech = Tech()\nfor lef in sys.argv[1:3]:\n    tech.readLef(lef)\n"
        "design = Design(tech)\ndesign.readDef(sys.argv[3])\n"
        "commands = ['make_tracks', 'set_routing_layers -signal Metal2-Metal3',\n"
        "            'global_route -allow_congestion', f'drt::check_drc -output_file {sys.argv[4]}']\n"
        "print('status', [design.evalTclString(f'catch {{{command}}}') for command in commands])\n")

    def markers(definition, name):
        report = folder / name
        done = must(openroad(script, TECH_LEF, CELL_LEF, definition, report))
        assert "status ['0', '0', '0', '0']" in done.stdout
        text = report.read_text() if report.exists() else ""
        return sorted(re.findall(r"srcs: (.*)", text))

    must(openroad(ODB / "route_session.py", "def", database, folder / "r0.def", folder / "vias.json"))
    before = markers(folder / "r0.def", "r0_drc.rpt")
    after = markers(replay / "6_final.def", "replay_drc.rpt")
    assert not [item for item in after if "joined" in item]
    assert set(after) <= set(before)


def test_router_report_with_an_unknown_line_stops_the_session(tmp_path):
    report = tmp_path / "drc.rpt"
    report.write_text("violation type: Metal Spacing\n\tsrcs: net:a net:b\n"
                      "\tbbox = ( 1.0000, 2.0000 ) - ( 1.2000, 2.5000 ) on Layer Metal2\n")
    script = tmp_path / "markers.py"
    script.write_text(
        f"import sys\nsys.path.insert(0, {str(ODB)!r})\nimport route_session\n"
        f"print(route_session.read_markers(__import__('pathlib').Path({str(report)!r}), 1000))\n")
    done = must(openroad(script))
    assert "'sources': ['a', 'b']" in done.stdout and "[1000, 2000, 1200, 2500]" in done.stdout
    report.write_text(report.read_text() + "\tsomething else\n")
    assert openroad(script).returncode != 0


def test_failed_reroute_gets_a_diode_in_a_second_session(tiny, monkeypatch):
    """A reroute that still breaks the rule after the first session is checked, planned again as
    a diode and routed in a second session. The first session's result is altered so that the
    jumper's net comes back with its R0 wiring, as if the router had put the metal back."""
    folder, database, kit, snapshot = tiny
    work = folder / "work_retry"
    work.mkdir()
    settings = types.SimpleNamespace(database=database, tech_lef=TECH_LEF, cell_lef=[CELL_LEF],
                                     dont_touch=[], corners=None)
    context = Context(settings=settings, kit=kit, snapshot=snapshot, reference=None, workdir=work,
                      openroad=OpenRoad(work / "logs"), deadline=time.monotonic() + 900)
    real_run = antenna.Session.run
    r0_wire = snapshot.nets["joined"].wire

    def run(self, repairs, settled=()):
        result = real_run(self, repairs, settled)
        if self.number == 1:
            assert "joined" in result["wires"]
            result["wires"]["joined"] = r0_wire
        return result

    monkeypatch.setattr(antenna.Session, "run", run)
    report = antenna.repair_antennas(context).report
    assert [session["session"] for session in report["sessions"]] == [1, 2]
    assert [(item["net"], item["method"], item["session"]) for item in report["repairs"]] == \
        [("joined", "diode", 2)]
    assert report["repairs"][0]["ratio_after"] <= LOW_RATIO
    assert [item["net"] for item in report["violations_after"]["list"]] == ["keep"]
    assert [item["net"] for item in report["unfixable"]] == ["keep"]
