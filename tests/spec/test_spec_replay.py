"""alruba-fin replay: the header's fingerprint, record checks before any write, same result twice."""

import json
import pathlib
import re
import shutil

import pytest

from blocks import tree_state
from conftest import read_jsonl, run_openroad_python, run_tool

pytestmark = pytest.mark.needs_openroad

ODB_EDIT = pathlib.Path(__file__).parent / "odb_edit.py"


@pytest.fixture(scope="module")
def r0(no_edit_run):
    """R0's database, its header and its snapshot as the no-edit run wrote them."""
    output = no_edit_run["output"]
    header = read_jsonl(output / "changes.jsonl")[0]
    snapshot = output / "snapshot"
    nets = read_jsonl(snapshot / "nets.jsonl")
    insts = read_jsonl(snapshot / "insts.jsonl")
    masters = json.loads((snapshot / "masters.json").read_text())
    return {"database": pathlib.Path(no_edit_run["settings"]["block"]["database"]),
            "header": header, "nets": nets, "insts": insts, "masters": masters,
            "output": output}


def write_list(path, header, records):
    with open(path, "w") as handle:
        for record in [header, *records]:
            handle.write(json.dumps(record) + "\n")
    return path


def replay(changes, database, output):
    return run_tool("replay", changes, database, "--out", output, timeout=900)


def refused(workdir, changes, database, names):
    output = workdir / "replayed"
    before = tree_state(workdir, database)
    result = replay(changes, database, output)
    after = tree_state(workdir, database)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    assert result.returncode == 2, \
        f"exit status {result.returncode}, expected 2:\n{result.stdout}{result.stderr}"
    assert len(lines) == 1, "expected one line:\n" + "\n".join(lines[:20])
    assert any(name in lines[0] for name in names), f"message names none of {names}: {lines[0]}"
    assert before == after, "the refused replay wrote or changed files"
    return lines[0]


def signal_net(r0, with_vias=True):
    for net in r0["nets"]:
        if net["type"] == "SIGNAL" and not net["special"] and net["wire"] and \
                (net["vias"] or not with_vias):
            return net
    pytest.fail("R0's snapshot has no routed signal net")


def logic_cell(r0):
    for inst in r0["insts"]:
        master = r0["masters"][inst["master"]]
        if not master["filler"] and master["class"].startswith("CORE") and \
                "SPACER" not in master["class"]:
            return inst
    pytest.fail("R0's snapshot has no logic cell")


def empty_spot_fill(r0):
    """A small Metal5 fill rectangle in a corner of the die, away from every net shape."""
    meta = json.loads((r0["output"] / "snapshot" / "meta.json").read_text())
    x1, y1, x2, y2 = meta["die"]
    return {"record": "fill", "layer": "Metal5",
            "rects": [[x1 + 1000, y1 + 1000, x1 + 2000, y1 + 2000]]}


# Header
def test_another_block_is_refused(workdir, r0):
    header = dict(r0["header"], block="other_block")
    changes = write_list(workdir / "changes.jsonl", header, [])
    refused(workdir, changes, r0["database"], ["changes.jsonl", "other_block", "block"])


def test_another_fingerprint_is_refused(workdir, r0):
    header = dict(r0["header"], fingerprint="sha256:" + "0" * 64)
    changes = write_list(workdir / "changes.jsonl", header, [])
    refused(workdir, changes, r0["database"], ["changes.jsonl", "fingerprint"])


def test_another_format_is_refused(workdir, r0):
    header = dict(r0["header"], format="other-changes")
    changes = write_list(workdir / "changes.jsonl", header, [])
    refused(workdir, changes, r0["database"], ["changes.jsonl", "format"])


@pytest.mark.parametrize("fault", ["status", "fill", "unroute"])
def test_changed_block_is_refused(workdir, r0, fault):
    changed = workdir / f"{fault}.odb"
    result = run_openroad_python(ODB_EDIT, r0["database"], changed, fault)
    assert result.returncode == 0 and changed.is_file(), result.stdout + result.stderr
    changes = write_list(workdir / "changes.jsonl", r0["header"], [])
    refused(workdir, changes, changed, ["changes.jsonl", changed.name, "fingerprint"])


# Records are checked before anything is written
def test_missing_via_stops_the_replay(workdir, r0):
    net = signal_net(r0)
    via = net["vias"][0]
    bogus = {"record": "via", "net": net["name"], "at": [via["x"] + 7, via["y"] + 3],
             "old": via["name"], "direction": "E",
             "new": {"name": "spec_double", "cut_layer": via["cut_layer"],
                     "bottom": "Metal1", "top": "Metal2", "shapes": []}}
    changes = write_list(workdir / "changes.jsonl", r0["header"], [empty_spot_fill(r0), bogus])
    refused(workdir, changes, r0["database"], ["changes.jsonl", net["name"], "via"])


def test_diode_over_a_logic_cell_stops_the_replay(workdir, r0):
    cell = logic_cell(r0)
    net = signal_net(r0)
    diode = {"record": "diode", "inst": "spec_diode", "master": "sg13g2_antennanp",
             "origin": cell["origin"], "orient": cell["orient"], "net": net["name"], "pin": "A",
             "replaces": [cell["name"]], "fillers": []}
    changes = write_list(workdir / "changes.jsonl", r0["header"], [empty_spot_fill(r0), diode])
    refused(workdir, changes, r0["database"], ["changes.jsonl", cell["name"], "diode"])


def test_wiring_of_a_dont_touch_net_stops_the_replay(workdir, r0):
    net = signal_net(r0)
    marked = workdir / "dont_touch.odb"
    result = run_openroad_python(ODB_EDIT, r0["database"], marked, "donttouch", net["name"])
    assert result.returncode == 0 and marked.is_file(), result.stdout + result.stderr
    wiring = {"record": "wiring", "net": net["name"], "reason": "jumper", "wire": net["wire"]}
    changes = write_list(workdir / "changes.jsonl", r0["header"], [empty_spot_fill(r0), wiring])
    refused(workdir, changes, marked, ["changes.jsonl", net["name"]])


def test_unknown_record_stops_the_replay(workdir, r0):
    changes = write_list(workdir / "changes.jsonl", r0["header"],
                         [empty_spot_fill(r0), {"record": "teleport", "net": "x"}])
    refused(workdir, changes, r0["database"], ["changes.jsonl", "teleport"])


def test_refusal_check_fails_on_a_good_list(workdir, r0):
    changes = write_list(workdir / "changes.jsonl", r0["header"], [empty_spot_fill(r0)])
    with pytest.raises(AssertionError):
        refused(workdir, changes, r0["database"], ["changes.jsonl"])


# A good list
def def_body(path):
    """DEF text without the lines a writer may stamp with a date or a path."""
    text = pathlib.Path(path).read_text()
    return "\n".join(line for line in text.splitlines()
                     if not re.match(r"\s*(#|DATE|HISTORY)", line))


def test_replay_on_two_fresh_copies_is_identical(workdir, r0):
    changes = write_list(workdir / "changes.jsonl", r0["header"], [empty_spot_fill(r0)])
    outputs = []
    for copy in ("first", "second"):
        database = workdir / f"{copy}.odb"
        shutil.copyfile(r0["database"], database)
        output = workdir / f"out_{copy}"
        result = replay(changes, database, output)
        assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
        for name in ("6_final.odb", "6_final.def", "6_final.gds"):
            assert (output / name).is_file(), f"replay wrote no {name}"
        outputs.append(output)
    first, second = (def_body(output / "6_final.def") for output in outputs)
    assert first == second, "two replays of one change list differ in their DEF"
    assert "FILLS" in first and re.search(r"LAYER Metal5", first.split("FILLS", 1)[1]), \
        "the fill record is not in the replayed DEF"


def test_replay_of_the_run_list_gives_the_run_output(workdir, r0):
    database = workdir / "copy.odb"
    shutil.copyfile(r0["database"], database)
    output = workdir / "replayed"
    result = replay(r0["output"] / "changes.jsonl", database, output)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert def_body(output / "6_final.def") == def_body(r0["output"] / "6_final.def")
