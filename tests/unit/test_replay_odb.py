"""Snapshot export and replay on a tiny routed block built with the kit's cells."""

import json
import pathlib
import re
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from tiny_tool import (CELL_GDS, CELL_LEF, LAYER_MAP, ODB, TECH_LEF, build, one_line,  # noqa: E402
                  openroad, tool, tree)

from alruba_fin import changes  # noqa: E402
from alruba_fin.odb import gds  # noqa: E402
from alruba_fin.snapshot import load_snapshot  # noqa: E402


@pytest.fixture(scope="module")
def tiny(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tiny")
    database = build(folder)
    openroad(ODB / "export.py", database, folder / "snapshot")
    return database, load_snapshot(folder / "snapshot", verify=True)


def double_via(snapshot, net, index=0, direction="E"):
    via = snapshot.nets[net].vias[index]
    definition = snapshot.vias[via["name"]]
    step = {"E": (410, 0), "W": (-410, 0), "N": (0, 410), "S": (0, -410)}[direction]
    shapes = []
    for layer, x1, y1, x2, y2 in definition["shapes"]:
        moved = [x1 + step[0], y1 + step[1], x2 + step[0], y2 + step[1]]
        if layer == definition["cut_layer"]:
            shapes += [[layer, x1, y1, x2, y2], [layer, *moved]]
        else:
            shapes.append([layer, min(x1, moved[0]), min(y1, moved[1]),
                           max(x2, moved[2]), max(y2, moved[3])])
    return changes.via_record(net, (via["x"], via["y"]), via["name"], direction,
                              f"{via['name']}_2{direction}", definition["cut_layer"],
                              definition["bottom"], definition["top"], shapes)


def diode(snapshot, replaces=("FILLER_5", "FILLER_7"), net="joined"):
    first = snapshot.insts[replaces[0]]
    x, y = first["origin"]
    return changes.diode_record("ANTENNA_0", "sg13g2_antennanp", (x, y), "R0", net, "A",
                                list(replaces), [{"inst": "FILLER_NEW_0",
                                                  "master": "sg13g2_fill_1",
                                                  "origin": (x + 1440, y), "orient": "R0"}])


def write_list(path, snapshot, records, fingerprint=None, block=None):
    head = changes.header(block or snapshot.block, fingerprint or snapshot.fingerprint)
    changes.write_changes(path, head, records)
    return path


def test_export_is_byte_identical_on_a_second_run(tiny, tmp_path):
    database, snapshot = tiny
    openroad(ODB / "export.py", database, tmp_path / "again")
    for name in sorted(path.name for path in snapshot.folder.iterdir()):
        assert (tmp_path / "again" / name).read_bytes() == (snapshot.folder / name).read_bytes()
    assert snapshot.compute_fingerprint() == snapshot.fingerprint


def test_snapshot_contents(tiny):
    _, snapshot = tiny
    joined = snapshot.nets["joined"]
    assert joined.terms == [["u1", "Y"], ["u2", "A"]]
    assert [via["name"] for via in joined.vias] == ["Via1_YY", "Via2_YX", "Via2_YX", "Via1_YY"]
    assert snapshot.nets["keep"].dont_touch and not snapshot.nets["joined"].dont_touch
    assert [net.name for net in snapshot.editable_nets()] == ["joined"]
    assert {record["net"] for record in snapshot.special} == {"VDD", "VSS"}
    assert snapshot.masters["sg13g2_fill_2"]["filler"]
    assert snapshot.masters["sg13g2_antennanp"]["pins"]["A"]["diff_area_um2"] == \
        {"Metal1": 2.0154}
    assert sorted(snapshot.geometry().shapes(joined.wire)) == joined.shapes


def test_same_wire_replays_to_the_same_fingerprint(tiny, tmp_path):
    database, snapshot = tiny
    records = [changes.wiring_record("joined", "jumper", snapshot.nets["joined"].wire)]
    path = write_list(tmp_path / "changes.jsonl", snapshot, records)
    openroad(ODB / "apply.py", path, database, tmp_path / "out", "--summary",
             tmp_path / "summary.json")
    summary = json.loads((tmp_path / "summary.json").read_text())
    assert summary["output_fingerprint"] == snapshot.fingerprint


def every_kind(snapshot):
    return [diode(snapshot),
            changes.wiring_record("joined", "diode", snapshot.nets["joined"].wire),
            double_via(snapshot, "joined", 1),
            changes.fill_record("Metal5", [[3000, 3000, 6000, 6000]]),
            changes.gds_fill_record("Activ", [[100, 100, 1100, 1100]])]


def test_replay_on_two_fresh_copies_is_identical(tiny, tmp_path):
    database, snapshot = tiny
    path = write_list(tmp_path / "changes.jsonl", snapshot, every_kind(snapshot))
    for name in ("first", "second"):
        done = tool("replay", path, database, "--out", tmp_path / name)
        assert done.returncode == 0, done.stdout + done.stderr
    first = (tmp_path / "first" / "6_final.def").read_text()
    assert first == (tmp_path / "second" / "6_final.def").read_text()
    assert "ANTENNA_0 sg13g2_antennanp" in first and "FILLER_5 " not in first
    assert "Via2_YX_2E" in first and "LAYER Metal5 RECT ( 3000 3000 ) ( 6000 6000 )" in first

    openroad(ODB / "export.py", tmp_path / "first" / "6_final.odb", tmp_path / "after",
             "--no-check")
    after = load_snapshot(tmp_path / "after")
    assert [via["cuts"] for via in after.nets["joined"].vias] == [1, 2, 1, 1]
    assert after.fills == [["Metal5", 3000, 3000, 6000, 6000]]
    assert ["ANTENNA_0", "A"] in after.nets["joined"].terms
    cuts = gds.routed_cuts(tmp_path / "first" / "6_final.gds", LAYER_MAP, ["Via1", "Via2"])
    assert cuts == {"Via1": 4, "Via2": 5}


def test_identical_check_sees_a_different_list(tiny, tmp_path):
    database, snapshot = tiny
    for name, direction in (("east", "E"), ("west", "W")):
        path = write_list(tmp_path / f"{name}.jsonl", snapshot,
                          [double_via(snapshot, "joined", 1, direction)])
        openroad(ODB / "apply.py", path, database, tmp_path / name)
    assert (tmp_path / "east" / "6_final.def").read_text() != \
        (tmp_path / "west" / "6_final.def").read_text()


def refusals(snapshot):
    wrong_via = double_via(snapshot, "joined", 1)
    wrong_via["old"] = "Via2_XY"
    moved_via = double_via(snapshot, "joined", 1)
    moved_via["at"] = [moved_via["at"][0] + 480, moved_via["at"][1]]
    bad_layer = changes.wiring_record("joined", "jumper", [["PATH", "Metal9", "ROUTED"],
                                                           ["POINT", 0, 0], ["POINT", 0, 500]])
    return {
        "another block's fingerprint": ({"fingerprint": "sha256:" + "1" * 64}, [],
                                        "fingerprint"),
        "another block's name": ({"block": "other"}, [], "block other"),
        "via missing": ({}, [wrong_via], "no via Via2_XY"),
        "via moved": ({}, [moved_via], "no via Via2_YX"),
        "diode over a non-filler": ({}, [diode(snapshot, ("u1", "FILLER_5"))], "not a filler"),
        "diode outside its fillers": ({}, [dict(diode(snapshot), origin=[0, 2400])],
                                      "outside the fillers"),
        "wiring of a dont-touch net": ({}, [changes.wiring_record(
            "keep", "jumper", snapshot.nets["keep"].wire)], "dont-touch"),
        "via of a dont-touch net": ({}, [double_via(snapshot, "keep", 1)], "dont-touch"),
        "unknown layer": ({}, [bad_layer], "Metal9"),
        "fill on a cut layer": ({}, [changes.fill_record("Via1", [[0, 0, 10, 10]])],
                                "not a routing layer"),
    }


@pytest.mark.parametrize("case", ["another block's fingerprint", "another block's name",
                                  "via missing", "via moved", "diode over a non-filler",
                                  "diode outside its fillers", "wiring of a dont-touch net",
                                  "via of a dont-touch net", "unknown layer",
                                  "fill on a cut layer"])
def test_replay_refuses_and_writes_nothing(tiny, tmp_path, case):
    database, snapshot = tiny
    overrides, records, fault = refusals(snapshot)[case]
    # A good record first, so that a refusal must come before any change is made
    records = [changes.fill_record("Metal5", [[3000, 3000, 6000, 6000]])] + records
    path = write_list(tmp_path / "changes.jsonl", snapshot, records,
                      fingerprint=overrides.get("fingerprint"), block=overrides.get("block"))
    before = tree(tmp_path)
    done = tool("replay", path, database, "--out", tmp_path / "out")
    assert done.returncode == 2, done.stdout + done.stderr
    assert fault in one_line(done)
    assert tree(tmp_path) == before


def test_gds_check_catches_vias_lost_to_unfound_lefs(tiny, tmp_path):
    database, snapshot = tiny
    path = write_list(tmp_path / "changes.jsonl", snapshot, [])
    openroad(ODB / "apply.py", path, database, tmp_path, "--summary", tmp_path / "summary.json")
    expected = json.loads((tmp_path / "summary.json").read_text())["cuts"]

    # LEF paths that count from another folder: klayout warns and drops the vias
    technology = tmp_path / "relative.lyt"
    text = re.sub(r"<lef-files>.*?</lef-files>", "<lef-files>../lef/sg13g2_tech.lef</lef-files>"
                  "<lef-files>../lef/sg13g2_stdcell.lef</lef-files>", LAYER_MAP.read_text())
    text = re.sub(r"<map-file>.*?</map-file>", f"<map-file>{gds.map_file(LAYER_MAP)}</map-file>",
                  text)
    technology.write_text(text)
    gds.stream(tmp_path / "6_final.def", "tiny", [CELL_GDS], technology, tmp_path / "lost.gds",
               tmp_path / "lost.log", LAYER_MAP)
    found = gds.routed_cuts(tmp_path / "lost.gds", LAYER_MAP, sorted(expected))
    assert found != expected and found["Via1"] == 0

    good = gds.write_technology(LAYER_MAP, [TECH_LEF, CELL_LEF], tmp_path / "good.lyt")
    gds.stream(tmp_path / "6_final.def", "tiny", [CELL_GDS], good, tmp_path / "good.gds",
               tmp_path / "good.log", LAYER_MAP)
    assert gds.routed_cuts(tmp_path / "good.gds", LAYER_MAP, sorted(expected)) == expected
