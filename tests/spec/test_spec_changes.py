"""The change list format: header, records in file order, and refusal of bad lines."""

import json

import pytest

FINGERPRINT = "sha256:" + "ab" * 32

HEADER = {"record": "header", "format": "alruba-fin-changes", "version": 1, "block": "spec_block",
          "fingerprint": FINGERPRINT, "kit": "ihp-sg13g2", "dbu_per_micron": 1000,
          "tool": "alruba-fin"}

VIA = {"record": "via", "net": "n1", "at": [20000, 20160], "old": "Via2_YX", "direction": "E",
       "new": {"name": "spec_Via2_YX_E", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
               "shapes": [["Metal2", -105, -145, 515, 145], ["Via2", -95, -95, 95, 95],
                          ["Via2", 315, -95, 505, 95], ["Metal3", -145, -100, 555, 100]]}}
WIRING = {"record": "wiring", "net": "n2", "reason": "jumper",
          "wire": [["PATH", "Metal2", "ROUTED"], ["POINT", 1000, 1000], ["POINT", 1000, 5000],
                   ["TECH_VIA", "Via2_YX"], ["POINT", 8000, 5000]]}
DIODE = {"record": "diode", "inst": "ant_1", "master": "sg13g2_antennanp", "origin": [1440, 3780],
         "orient": "R0", "net": "n2", "pin": "A", "replaces": ["FILLER_1", "FILLER_2"],
         "fillers": [{"inst": "FILLER_ANT_1", "master": "sg13g2_fill_1", "origin": [2880, 3780],
                      "orient": "R0"}]}
FILL = {"record": "fill", "layer": "Metal4", "rects": [[0, 0, 5000, 5000], [5420, 0, 10420, 5000]]}
GDS_FILL = {"record": "gds_fill", "layer": "Activ", "rects": [[0, 0, 2000, 2000]]}
RECORDS = [DIODE, WIRING, VIA, FILL, GDS_FILL]


@pytest.fixture(scope="module")
def changes():
    import alruba_fin.changes as module
    return module


def write_raw(path, items):
    path.write_text("".join(json.dumps(item) + "\n" for item in items))
    return path


def test_header_constructor_has_the_specified_keys(changes):
    head = changes.header("spec_block", FINGERPRINT)
    for key, value in HEADER.items():
        if key != "tool":
            assert head[key] == value, key
    assert head["tool"].startswith("alruba-fin")


def test_round_trip_keeps_file_order(changes, workdir):
    path = workdir / "changes.jsonl"
    changes.write_changes(path, HEADER, RECORDS)
    lines = [json.loads(line) for line in path.read_text().splitlines()]
    assert lines[0]["record"] == "header"
    assert [line["record"] for line in lines[1:]] == [record["record"] for record in RECORDS]
    head, records = changes.read_changes(path)
    assert head == HEADER
    assert records == RECORDS


def test_constructors_give_valid_records(changes, workdir):
    records = [
        changes.via_record("n1", (20000, 20160), "Via2_YX", "E", "spec_Via2_YX_E", "Via2", "Metal2",
                           "Metal3", VIA["new"]["shapes"]),
        changes.wiring_record("n2", "diode", WIRING["wire"]),
        changes.fill_record("Metal4", FILL["rects"]),
        changes.gds_fill_record("Activ", GDS_FILL["rects"]),
    ]
    path = workdir / "changes.jsonl"
    changes.write_changes(path, HEADER, records)
    assert changes.read_changes(path)[1] == records
    assert records[0] == VIA


BAD_HEADERS = {
    "record first": dict(VIA),
    "other format": dict(HEADER, format="other-changes"),
    "other version": dict(HEADER, version=2),
    "other kit": dict(HEADER, kit="generic-kit"),
    "bad fingerprint": dict(HEADER, fingerprint="md5:1234"),
    "no block": {key: value for key, value in HEADER.items() if key != "block"},
}


@pytest.mark.parametrize("case", sorted(BAD_HEADERS))
def test_bad_header_is_refused(changes, workdir, case):
    path = write_raw(workdir / "changes.jsonl", [BAD_HEADERS[case], FILL])
    with pytest.raises(changes.ChangeError, match="changes.jsonl"):
        changes.read_changes(path)


BAD_RECORDS = {
    "unknown kind": {"record": "teleport", "net": "n1"},
    "via without new": {key: value for key, value in VIA.items() if key != "new"},
    "via direction": dict(VIA, direction="NE"),
    "via at": dict(VIA, at=[1.5, 2]),
    "wiring reason": dict(WIRING, reason="detour"),
    "wiring operation": dict(WIRING, wire=WIRING["wire"] + [["TELEPORT", 1, 2]]),
    "diode without replaces": {key: value for key, value in DIODE.items() if key != "replaces"},
    "diode orient": dict(DIODE, orient="R45"),
    "fill degenerate": dict(FILL, rects=[[10, 0, 10, 500]]),
    "fill reversed": dict(FILL, rects=[[500, 0, 0, 500]]),
    "fill float": dict(FILL, rects=[[0.5, 0, 10, 500]]),
}


@pytest.mark.parametrize("case", sorted(BAD_RECORDS))
def test_bad_record_is_refused_with_its_line(changes, workdir, case):
    path = write_raw(workdir / "changes.jsonl", [HEADER, FILL, BAD_RECORDS[case]])
    with pytest.raises(changes.ChangeError, match=r"changes.jsonl:3"):
        changes.read_changes(path)


def test_bad_record_is_refused_before_writing(changes, workdir):
    path = workdir / "changes.jsonl"
    with pytest.raises(changes.ChangeError):
        changes.write_changes(path, HEADER, [FILL, BAD_RECORDS["fill degenerate"]])
    assert not path.exists(), "a refused change list was written in part"


@pytest.mark.parametrize("text", ["", "not json\n", json.dumps(FILL) + "\n"])
def test_unreadable_file_is_refused(changes, workdir, text):
    path = workdir / "changes.jsonl"
    path.write_text(text)
    with pytest.raises(changes.ChangeError):
        changes.read_changes(path)


def test_missing_file_is_refused(changes, workdir):
    with pytest.raises(changes.ChangeError):
        changes.read_changes(workdir / "absent.jsonl")
