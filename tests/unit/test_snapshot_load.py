"""Loading hand-made snapshots."""

import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from handmade import two_cell_block, write_snapshot  # noqa: E402

from alruba_fin.snapshot import SnapshotError, load_snapshot  # noqa: E402


@pytest.fixture
def folder(tmp_path):
    insts, nets = two_cell_block()
    nets.append({"name": "kept", "type": "SIGNAL", "dont_touch": True, "terms": [],
                 "wire": [["PATH", "Metal2", "ROUTED"], ["POINT", 0, 0], ["POINT", 0, 900]]})
    nets.append({"name": "scan_en", "type": "SIGNAL", "terms": [],
                 "wire": [["PATH", "Metal2", "ROUTED"], ["POINT", 480, 0], ["POINT", 480, 900]]})
    nets.append({"name": "frozen", "type": "CLOCK", "wire_type": "FIXED", "terms": [],
                 "wire": [["PATH", "Metal2", "FIXED"], ["POINT", 960, 0], ["POINT", 960, 900]]})
    return write_snapshot(tmp_path / "snapshot", insts, nets)


def test_load_and_verify(folder):
    snapshot = load_snapshot(folder, verify=True)
    assert snapshot.block == "hand"
    assert set(snapshot.nets) == {"n1", "VDD", "kept", "scan_en", "frozen"}
    assert snapshot.insts["u2"]["pins"]["A"] == [["Metal1", 4150, 1520, 4465, 1850]]
    assert [via["cut_layer"] for via in snapshot.nets["n1"].vias] == ["Via1", "Via2", "Via2",
                                                                     "Via1"]


def test_editable_nets_honour_flags_and_patterns(folder):
    snapshot = load_snapshot(folder)
    assert [net.name for net in snapshot.editable_nets()] == ["n1", "scan_en"]
    assert [net.name for net in snapshot.editable_nets(["scan_*"])] == ["n1"]


def test_geometry_matches_exported_shapes(folder):
    snapshot = load_snapshot(folder)
    net = snapshot.nets["n1"]
    assert sorted(snapshot.geometry().shapes(net.wire)) == net.shapes


def test_tampered_snapshot_fails_verification(folder):
    lines = (folder / "insts.jsonl").read_text().splitlines()
    record = json.loads(lines[0])
    record["origin"] = [record["origin"][0] + 480, record["origin"][1]]
    lines[0] = json.dumps(record)
    (folder / "insts.jsonl").write_text("\n".join(lines) + "\n")
    load_snapshot(folder)
    with pytest.raises(SnapshotError, match="fingerprint"):
        load_snapshot(folder, verify=True)


def test_wrong_format_is_refused(folder):
    meta = json.loads((folder / "meta.json").read_text())
    meta["version"] = 2
    (folder / "meta.json").write_text(json.dumps(meta))
    with pytest.raises(SnapshotError, match="meta.json"):
        load_snapshot(folder)


def test_missing_file_is_refused(folder):
    (folder / "nets.jsonl").unlink()
    with pytest.raises(SnapshotError, match="nets.jsonl: missing"):
        load_snapshot(folder)
