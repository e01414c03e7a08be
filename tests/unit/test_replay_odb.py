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


# Cell swaps
ALTER = """
import json
import sys

import odb

sys.path.insert(0, {root!r})
from alruba_fin.odb import database as dbio

source, target, kind, fingerprint_path = sys.argv[1:5]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
tech = database.getTech()
site = database.findMaster("sg13g2_fill_1").getSite()


def place(name, master_name, index):
    inst = odb.dbInst.create(block, database.findMaster(master_name), name)
    inst.setOrigin(2400 + index * site.getWidth(), 2400)
    inst.setPlacementStatus("PLACED")
    for pin in ("VDD", "VSS"):
        inst.findITerm(pin).connect(block.findNet(pin))


def made_up(library, name, width, pins):
    master = odb.dbMaster.create(library, name)
    master.setType("CORE")
    master.setWidth(width)
    master.setHeight(site.getHeight())
    master.setSite(site)
    for pin, direction, kind in pins:
        odb.dbMTerm.create(master, pin, direction, kind)
    master.setFrozen()


if kind == "pinned":
    # OpenDB holds a DEF FIXED cell as FIRM
    block.findInst("u1").setPlacementStatus("FIRM")
    block.findInst("u2").setDoNotTouch(True)
    block.findInst("FILLER_19").setPlacementStatus("FIRM")
else:
    for name in ("FILLER_12", "FILLER_14", "FILLER_19", "FILLER_20", "FILLER_22"):
        odb.dbInst.destroy(block.findInst(name))
    place("u4", "sg13g2_nand2_1", 12)
    place("u5", "sg13g2_buf_2", 19)

    # Made-up drives of the inverter that the kit lacks: one with a bidirectional
    # output, one with an extra supply pin and one that matches sg13g2_inv_1
    library = odb.dbLib.create(database, "made_up", tech, "/")
    supplies = [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
    made_up(library, "sg13g2_inv_3", 4 * site.getWidth(),
            [("A", "INPUT", "SIGNAL"), ("Y", "INOUT", "SIGNAL")] + supplies)
    made_up(library, "sg13g2_inv_5", 4 * site.getWidth(),
            [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL"), ("VNW", "INOUT", "POWER")]
            + supplies)
    made_up(library, "sg13g2_inv_6", 3 * site.getWidth(),
            [("A", "INPUT", "SIGNAL"), ("Y", "OUTPUT", "SIGNAL")] + supplies)

odb.write_db(database, target)
with open(fingerprint_path, "w") as handle:
    json.dump(dbio.block_fingerprint(block), handle)
"""

CELLS = """
import json
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
cells = {}
for inst in database.getChip().getBlock().getInsts():
    cells[inst.getName()] = {
        "master": inst.getMaster().getName(), "origin": list(inst.getOrigin()),
        "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
        "pins": {iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else None
                 for iterm in inst.getITerms()}}
with open(sys.argv[2], "w") as handle:
    json.dump(cells, handle, sort_keys=True)
"""


@pytest.fixture(scope="module")
def scripts(tmp_path_factory):
    folder = tmp_path_factory.mktemp("scripts")
    root = str(pathlib.Path(__file__).resolve().parents[2])
    (folder / "alter.py").write_text(ALTER.format(root=root))
    (folder / "cells.py").write_text(CELLS)
    return folder


def cells_of(scripts, database, folder):
    openroad(scripts / "cells.py", database, folder / "cells.json")
    return json.loads((folder / "cells.json").read_text())


@pytest.fixture(scope="module")
def copies(tiny, scripts, tmp_path_factory):
    """The tiny block and two altered copies, each with the fingerprint a header needs."""
    database, snapshot = tiny
    folder = tmp_path_factory.mktemp("copies")
    found = {"tiny": (database, snapshot.fingerprint)}
    for kind in ("pinned", "mixed"):
        target = folder / f"tiny_{kind}.odb"
        openroad(scripts / "alter.py", database, target, kind, folder / f"{kind}.json")
        found[kind] = (target, json.loads((folder / f"{kind}.json").read_text()))
    return found


def site(index):
    return [2400 + 480 * index, 2400]


def swap(inst, old_master, master, at, replaces, fillers=(), old_at=None, orient="R0"):
    """A swap on the tiny row, with the cell and filler origins given as site numbers."""
    old_site = {"u1": 2, "u2": 9, "u3": 16, "u4": 12, "u5": 19}.get(inst, 2)
    return changes.swap_record(inst, old_master, master, site(old_at or old_site), site(at),
                               orient, list(replaces),
                               [{"inst": name, "master": filler_master, "origin": site(index),
                                 "orient": filler_orient}
                                for name, filler_master, index, filler_orient in fillers])


def joined_wire_at_u1(snapshot):
    wire = [list(operation) for operation in snapshot.nets["joined"].wire]
    return wire[:2] + [["ITERM", "u1", "Y"]] + wire[2:]


def test_swap_replays_onto_the_fillers_beside_the_cell(tiny, scripts, tmp_path):
    database, snapshot = tiny
    records = [swap("u1", "sg13g2_inv_1", "sg13g2_inv_4", 1, ["FILLER_0", "FILLER_5"],
                    [("FILLER_SWAP_0", "sg13g2_fill_1", 0, "R0")]),
               changes.wiring_record("joined", "swap", joined_wire_at_u1(snapshot))]
    path = write_list(tmp_path / "changes.jsonl", snapshot, records)
    for name in ("first", "second"):
        done = tool("replay", path, database, "--out", tmp_path / name)
        assert done.returncode == 0, done.stdout + done.stderr
    first = (tmp_path / "first" / "6_final.def").read_text()
    assert first == (tmp_path / "second" / "6_final.def").read_text()

    before = cells_of(scripts, database, tmp_path)
    after = cells_of(scripts, tmp_path / "first" / "6_final.odb", tmp_path)
    assert after["u1"] == dict(before["u1"], master="sg13g2_inv_4", origin=site(1))
    assert after["u1"]["pins"] == {"A": None, "Y": "joined", "VDD": "VDD", "VSS": "VSS"}
    assert "FILLER_0" not in after and "FILLER_5" not in after
    assert after["FILLER_SWAP_0"] == {"master": "sg13g2_fill_1", "origin": site(0),
                                      "orient": "R0", "status": "PLACED",
                                      "pins": {"VDD": "VDD", "VSS": "VSS"}}
    assert {name: cell for name, cell in after.items() if name not in ("u1", "FILLER_SWAP_0")} \
        == {name: cell for name, cell in before.items()
            if name not in ("u1", "FILLER_0", "FILLER_5")}

    summary = tmp_path / "summary.json"
    openroad(ODB / "apply.py", path, database, tmp_path / "again", "--summary", summary)
    assert json.loads(summary.read_text())["records"]["swap"] == 1


def test_diode_replays_on_a_filler_left_by_an_earlier_swap(tiny, scripts, tmp_path):
    database, snapshot = tiny
    records = [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"],
                    [("FILLER_SWAP_0", "sg13g2_fill_1", 6, "R0")]),
               changes.diode_record("ANTENNA_0", "sg13g2_antennanp", site(6), "R0", "joined",
                                    "A", ["FILLER_SWAP_0", "FILLER_7"], [])]
    path = write_list(tmp_path / "changes.jsonl", snapshot, records)
    openroad(ODB / "apply.py", path, database, tmp_path / "out")
    after = cells_of(scripts, tmp_path / "out" / "6_final.odb", tmp_path)
    assert after["u1"]["master"] == "sg13g2_inv_2" and after["u1"]["origin"] == site(2)
    assert after["ANTENNA_0"]["origin"] == site(6) and after["ANTENNA_0"]["pins"]["A"] == "joined"
    assert not {"FILLER_5", "FILLER_7", "FILLER_SWAP_0"} & set(after)


def test_same_width_swap_in_place_needs_no_filler(copies, scripts, tmp_path):
    database, fingerprint = copies["mixed"]
    records = [swap("u1", "sg13g2_inv_1", "sg13g2_inv_6", 2, [])]
    path = write_list(tmp_path / "changes.jsonl", None, records, fingerprint=fingerprint,
                      block="tiny")
    openroad(ODB / "apply.py", path, database, tmp_path / "out", "--no-def")
    after = cells_of(scripts, tmp_path / "out" / "6_final.odb", tmp_path)
    assert after["u1"]["master"] == "sg13g2_inv_6" and after["u1"]["origin"] == site(2)
    assert after["u1"]["pins"]["Y"] == "joined"


def test_narrower_swap_in_place_fills_the_freed_site(copies, scripts, tmp_path):
    database, fingerprint = copies["mixed"]
    records = [swap("u5", "sg13g2_buf_2", "sg13g2_buf_1", 19, [], [("F0", "sg13g2_fill_1", 23, "R0")])]
    path = write_list(tmp_path / "changes.jsonl", None, records, fingerprint=fingerprint,
                      block="tiny")
    openroad(ODB / "apply.py", path, database, tmp_path / "out", "--no-def")
    after = cells_of(scripts, tmp_path / "out" / "6_final.odb", tmp_path)
    assert after["u5"]["master"] == "sg13g2_buf_1" and after["u5"]["origin"] == site(19)
    assert after["F0"]["master"] == "sg13g2_fill_1" and after["F0"]["origin"] == site(23)


SWAP_REFUSALS = {
    "cell not in the block": ("tiny", [swap("u9", "sg13g2_inv_1", "sg13g2_inv_2", 2,
                                            ["FILLER_5"], [("F0", "sg13g2_fill_1", 6, "R0")])],
                              "cell u9 is not in the database"),
    "second swap of a cell": ("tiny", 2 * [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2,
                                                 ["FILLER_5"], [("F0", "sg13g2_fill_1", 6, "R0")])],
                              "swapped a second time"),
    "dont-touch cell": ("pinned", [swap("u2", "sg13g2_inv_1", "sg13g2_inv_2", 8, ["FILLER_7"],
                                        [("F0", "sg13g2_fill_1", 7, "R0")])],
                        "cell u2 is dont-touch"),
    "fixed cell": ("pinned", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"],
                                   [("F0", "sg13g2_fill_1", 6, "R0")])], "cell u1 is FIRM"),
    "wrong old master": ("tiny", [swap("u1", "sg13g2_inv_2", "sg13g2_inv_4", 2, ["FILLER_5"],
                                       [("F0", "sg13g2_fill_1", 6, "R0")])],
                         "is a sg13g2_inv_1, not a sg13g2_inv_2"),
    "wrong old origin": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"],
                                       [("F0", "sg13g2_fill_1", 6, "R0")], old_at=3)],
                         "cell u1 is at"),
    # Mirrored cells have their origin at the right edge, so this one fits its sites
    "wrong orientation": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 6, ["FILLER_5"],
                                        [("F0", "sg13g2_fill_1", 7, "MY")], old_at=2,
                                        orient="MY")],
                          "cell u1 has orientation R0, not MY"),
    "master not in the libraries": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_3", 2,
                                                  ["FILLER_5"],
                                                  [("F0", "sg13g2_fill_1", 6, "R0")])],
                                    "not in the libraries"),
    "filler master": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_fill_2", 2, ["FILLER_5"],
                                    [("F0", "sg13g2_fill_1", 6, "R0")])],
                      "sg13g2_fill_2 is a filler"),
    "nor2_2 for a nand2_1": ("mixed", [swap("u4", "sg13g2_nand2_1", "sg13g2_nor2_2", 12, [])],
                             "sg13g2_nor2_2 is not another drive of sg13g2_nand2_1"),
    "nor2_1 for a nand2_1 in place": ("mixed", [swap("u4", "sg13g2_nand2_1", "sg13g2_nor2_1",
                                                     12, [])],
                                      "not another drive"),
    "master without a drive": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_antennanp", 2, [])],
                               "not another drive"),
    "pin of another direction": ("mixed", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_3", 2,
                                                ["FILLER_5"],
                                                [("F0", "sg13g2_fill_1", 6, "R0")])],
                                 "has signal pins A INPUT, Y INOUT, sg13g2_inv_1 has "
                                 "A INPUT, Y OUTPUT"),
    "supply pin OpenDB refuses": ("mixed", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_5", 2,
                                                 ["FILLER_5"],
                                                 [("F0", "sg13g2_fill_1", 6, "R0")])],
                                  "OpenDB refused to swap u1"),
    "wider in place without fillers": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, [])],
                                       "replaces no filler, which a wider master needs"),
    "fixed filler": ("pinned", [swap("u3", "sg13g2_inv_1", "sg13g2_inv_2", 16, ["FILLER_19"])],
                     "filler FILLER_19 is FIRM"),
    "replaces a non-filler": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_8", 2,
                                            ["FILLER_5", "FILLER_7", "u2"])],
                              "replaces u2, which is a sg13g2_inv_1 and not a filler"),
    "overlaps a non-filler": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_8", 2,
                                            ["FILLER_5", "FILLER_7"])],
                              "u1 at [3360, 2400] lies outside the sites of u1"),
    "leaves a site empty": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"])],
                            "leave part of the sites of u1 and the fillers it replaces empty"),
    "new filler overlaps the cell": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2,
                                                   ["FILLER_5"],
                                                   [("F0", "sg13g2_fill_2", 5, "R0")])],
                                     "F0 overlaps another new cell of swap u1"),
    "new filler name taken": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"],
                                            [("FILLER_7", "sg13g2_fill_1", 6, "R0")])],
                              "cell FILLER_7 already exists"),
    "new filler not a filler": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2,
                                              ["FILLER_5"],
                                              [("F0", "sg13g2_inv_1", 6, "R0")])],
                                "filler master sg13g2_inv_1 is not a filler"),
    "new filler turned": ("tiny", [swap("u1", "sg13g2_inv_1", "sg13g2_inv_2", 2, ["FILLER_5"],
                                        [("F0", "sg13g2_fill_1", 6, "MX")])],
                          "F0 has orientation MX"),
}


@pytest.mark.parametrize("case", sorted(SWAP_REFUSALS))
def test_replay_refuses_a_swap_and_writes_nothing(copies, tmp_path, case):
    copy, records, fault = SWAP_REFUSALS[case]
    database, fingerprint = copies[copy]
    records = [changes.fill_record("Metal5", [[3000, 3000, 6000, 6000]])] + records
    path = write_list(tmp_path / "changes.jsonl", None, records, fingerprint=fingerprint,
                      block="tiny")
    before = tree(tmp_path)
    done = tool("replay", path, database, "--out", tmp_path / "out")
    assert done.returncode == 2, done.stdout + done.stderr
    assert fault in one_line(done)
    assert tree(tmp_path) == before
