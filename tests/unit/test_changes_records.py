"""Change list records, header and files."""

import copy
import json

import pytest

from alruba_fin import changes

FINGERPRINT = "sha256:" + "0" * 64
DOUBLE_VIA2 = [["Metal2", -105, -145, 515, 145], ["Metal3", -145, -100, 555, 100],
               ["Via2", -95, -95, 95, 95], ["Via2", 315, -95, 505, 95]]


def sample_records():
    return [
        changes.diode_record("ANTENNA_0", "sg13g2_antennanp", (960, 0), "R0", "n1", "A",
                             ["FILLER_5", "FILLER_7"],
                             [{"inst": "FILLER_T0", "master": "sg13g2_fill_1",
                               "origin": (2400, 0), "orient": "R0"}]),
        changes.wiring_record("n1", "jumper", [["PATH", "Metal2", "ROUTED"], ["POINT", 0, 0],
                                               ["POINT", 0, 900], ["TECH_VIA", "Via2_YX"],
                                               ["POINT", 400, 900]]),
        changes.via_record("n1", (0, 900), "Via2_YX", "E", "Via2_YX_E", "Via2", "Metal2",
                           "Metal3", DOUBLE_VIA2),
        changes.fill_record("Metal5", [[0, 0, 5000, 5000]]),
        changes.gds_fill_record("Activ", [[0, 0, 4000, 4000]]),
        changes.swap_record("U1", "sg13g2_nand2_1", "sg13g2_nand2_2", (3360, 0), (3360, 0), "R0",
                            ["FILLER_12"], [{"inst": "FILLER_T1", "master": "sg13g2_fill_1",
                                             "origin": (5280, 0), "orient": "R0"}]),
    ]


def test_records_round_trip(tmp_path):
    path = tmp_path / "changes.jsonl"
    head = changes.header("blk", FINGERPRINT)
    changes.write_changes(path, head, sample_records())
    read_head, records = changes.read_changes(path)
    assert read_head == head
    assert records == json.loads(json.dumps(sample_records()))
    assert changes.count_by_kind(records) == {"diode": 1, "swap": 1, "wiring": 1, "via": 1,
                                              "fill": 1, "gds_fill": 1}


def test_written_text_is_canonical(tmp_path):
    first, second = tmp_path / "a.jsonl", tmp_path / "b.jsonl"
    changes.write_changes(first, changes.header("blk", FINGERPRINT), sample_records())
    changes.write_changes(second, changes.header("blk", FINGERPRINT), sample_records())
    assert first.read_bytes() == second.read_bytes()


def broken(index, change):
    records = sample_records()
    change(records[index])
    return records[index]


@pytest.mark.parametrize("index, change, fault", [
    (0, lambda record: record.update(replaces=[]), "replaces"),
    (0, lambda record: record.update(orient="N"), "orientation"),
    (0, lambda record: record.update(origin=[0.5, 0]), "origin"),
    (1, lambda record: record.update(reason="timing"), "reason"),
    (1, lambda record: record["wire"].append(["POINT", 1]), "bad arguments"),
    (1, lambda record: record["wire"].insert(0, ["POINT", 0, 0]), "begin with a path"),
    (1, lambda record: record["wire"][0].__setitem__(2, "WOBBLY"), "wire type"),
    (2, lambda record: record.update(direction="NE"), "direction"),
    (2, lambda record: record["new"].update(shapes=DOUBLE_VIA2[:3]), "cut"),
    (2, lambda record: record["new"]["shapes"].__setitem__(0, ["Metal2", 5, 0, 5, 10]), "empty"),
    (3, lambda record: record.update(rects=[]), "no rects"),
    (4, lambda record: record.update(record="paint"), "unknown record"),
])
def test_malformed_records_are_refused(index, change, fault):
    record = broken(index, change)
    with pytest.raises(changes.ChangeError, match=fault):
        changes.check_record(record)


def test_good_records_pass_the_check():
    for record in sample_records():
        changes.check_record(copy.deepcopy(record))


def test_swap_record_form():
    record = sample_records()[5]
    assert record == {"record": "swap", "inst": "U1", "old_master": "sg13g2_nand2_1",
                      "master": "sg13g2_nand2_2", "old_origin": [3360, 0], "origin": [3360, 0],
                      "orient": "R0", "replaces": ["FILLER_12"],
                      "fillers": [{"inst": "FILLER_T1", "master": "sg13g2_fill_1",
                                   "origin": [5280, 0], "orient": "R0"}]}
    assert json.loads(changes.dumps(record)) == record


def test_same_width_swap_and_swap_wiring_pass():
    changes.check_record(changes.swap_record("U1", "sg13g2_nand2_1", "sg13g2_nor2_1", (0, 0),
                                             (0, 0), "MY", [], []))
    changes.check_record(changes.wiring_record("n1", "swap", sample_records()[1]["wire"]))


def swap_without(key):
    return {name: value for name, value in sample_records()[5].items() if name != key}


@pytest.mark.parametrize("record, fault", [
    (swap_without("inst"), "inst must be a name"),
    (swap_without("old_master"), "old_master must be a name"),
    (swap_without("master"), "master must be a name"),
    (swap_without("old_origin"), "old_origin must be"),
    (swap_without("origin"), "origin must be"),
    (swap_without("orient"), "orientation"),
    (swap_without("replaces"), "replaces"),
    (swap_without("fillers"), "fillers must be a list"),
    (dict(sample_records()[5], orient="N"), "orientation"),
    (dict(sample_records()[5], old_origin=[3360.0, 0]), "old_origin"),
    (dict(sample_records()[5], master="sg13g2_nand2_1"), "keeps master sg13g2_nand2_1"),
    (dict(sample_records()[5], replaces=["FILLER_12", ""]), "replaces"),
    (dict(sample_records()[5], replaces=["FILLER_12", "FILLER_12"]), "filler twice"),
    (dict(sample_records()[5], fillers=[{"inst": "FILLER_T1", "master": "sg13g2_fill_1",
                                         "origin": [5280, 0], "orient": "S"}]), "filler orient"),
    (dict(sample_records()[0], replaces=["FILLER_5", "FILLER_5"]), "filler twice"),
])
def test_malformed_swaps_are_refused(record, fault):
    with pytest.raises(changes.ChangeError, match=fault):
        changes.check_record(record)


def test_read_names_file_and_line(tmp_path):
    path = tmp_path / "changes.jsonl"
    changes.write_changes(path, changes.header("blk", FINGERPRINT), sample_records())
    lines = path.read_text().splitlines()
    record = json.loads(lines[3])
    record["direction"] = "UP"
    lines[3] = json.dumps(record)
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(changes.ChangeError, match=r"changes.jsonl:4: direction"):
        changes.read_changes(path)


@pytest.mark.parametrize("key, value", [("format", "other-changes"), ("version", 2),
                                        ("kit", "sky130"), ("fingerprint", "md5:00"),
                                        ("record", "via")])
def test_bad_header_is_refused(tmp_path, key, value):
    path = tmp_path / "changes.jsonl"
    head = changes.header("blk", FINGERPRINT)
    head[key] = value
    path.write_text(json.dumps(head) + "\n")
    with pytest.raises(changes.ChangeError, match=r"changes.jsonl:1"):
        changes.read_changes(path)


def test_not_json_and_empty_are_refused(tmp_path):
    path = tmp_path / "changes.jsonl"
    path.write_text(json.dumps(changes.header("blk", FINGERPRINT)) + "\n{not json\n")
    with pytest.raises(changes.ChangeError, match=r":2: not JSON"):
        changes.read_changes(path)
    path.write_text("")
    with pytest.raises(changes.ChangeError, match="empty"):
        changes.read_changes(path)


def test_write_refuses_a_bad_record(tmp_path):
    records = sample_records()
    records[2]["direction"] = "X"
    with pytest.raises(changes.ChangeError, match="record 4"):
        changes.write_changes(tmp_path / "changes.jsonl", changes.header("blk", FINGERPRINT),
                              records)
    assert not (tmp_path / "changes.jsonl").exists()


def test_tool_version_has_one_source():
    import subprocess
    import sys
    import tomllib
    from pathlib import Path

    import alruba_fin
    from alruba_fin import changes

    root = Path(__file__).resolve().parents[2]
    project = tomllib.loads((root / "pyproject.toml").read_text())
    assert "version" not in project["project"] and "version" in project["project"]["dynamic"]
    assert project["tool"]["setuptools"]["dynamic"]["version"] == {"attr": "alruba_fin.__version__"}
    assert alruba_fin.__version__ == "4.0.0"
    assert changes.header("b", "sha256:0", 1000)["tool"] == f"alruba-fin {alruba_fin.__version__}"
    done = subprocess.run([sys.executable, "-m", "alruba_fin", "--version"], capture_output=True, text=True,
                          cwd=root, timeout=60)
    assert done.returncode == 0 and done.stdout.strip() == "alruba-fin 4.0.0"
