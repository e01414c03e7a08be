"""The snapshot of the development block: its format, and two exports equal byte for byte."""

import json
import pathlib
import re
import shutil

import pytest

from conftest import ROOT, read_jsonl, run_openroad_python

pytestmark = pytest.mark.needs_openroad

EXPORTER = ROOT / "alruba_fin" / "odb" / "export.py"
ODB_EDIT = pathlib.Path(__file__).parent / "odb_edit.py"
FILES = ["meta.json", "vias.json", "masters.json", "insts.jsonl", "nets.jsonl", "special.jsonl",
         "bterms.jsonl", "fills.jsonl", "blockages.jsonl"]
NET_TYPES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "RESET", "ANALOG", "TIEOFF", "SCAN"}
OPERATIONS = {"PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA",
              "RECT", "ITERM", "BTERM", "RULE"}


def export(database, folder):
    """Run the exporter in its own openroad process."""
    if not EXPORTER.is_file():
        pytest.fail(f"{EXPORTER} does not exist")
    result = run_openroad_python(EXPORTER, database, folder, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return pathlib.Path(folder)


def differences(first, second):
    """Files that are missing from one folder or differ in a byte."""
    names = sorted({path.name for path in pathlib.Path(first).iterdir()} |
                   {path.name for path in pathlib.Path(second).iterdir()})
    found = []
    for name in names:
        a, b = pathlib.Path(first) / name, pathlib.Path(second) / name
        if not a.is_file() or not b.is_file() or a.read_bytes() != b.read_bytes():
            found.append(name)
    return found


@pytest.fixture(scope="module")
def snapshot(dev_block):
    database = dev_block["odb"]
    base = ROOT / "build" / "t6" / "spec" / "snapshot_module"
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    return {"database": database, "base": base, "folder": export(database, base / "first")}


def test_two_exports_are_equal_byte_for_byte(snapshot):
    second = export(snapshot["database"], snapshot["base"] / "second")
    assert differences(snapshot["folder"], second) == []


def test_difference_check_sees_one_changed_byte(snapshot, workdir):
    copy = workdir / "copy"
    shutil.copytree(snapshot["folder"], copy)
    path = copy / "nets.jsonl"
    data = bytearray(path.read_bytes())
    data[len(data) // 2] = ord("#") if data[len(data) // 2] != ord("#") else ord("%")
    path.write_bytes(bytes(data))
    assert differences(snapshot["folder"], copy) == ["nets.jsonl"]


def test_every_file_is_written(snapshot):
    missing = [name for name in FILES if not (snapshot["folder"] / name).is_file()]
    assert not missing, f"snapshot lacks {missing}"


def test_meta(snapshot):
    meta = json.loads((snapshot["folder"] / "meta.json").read_text())
    assert meta["format"] == "alruba-fin-snapshot"
    assert meta["version"] == 1
    assert meta["block"] == "gcd"
    assert re.fullmatch(r"sha256:[0-9a-f]{64}", meta["fingerprint"])
    assert meta["dbu_per_micron"] == 1000
    for key in ("die", "core"):
        x1, y1, x2, y2 = meta[key]
        assert x1 < x2 and y1 < y2
    assert meta["site"]["name"] == "CoreSite"
    assert (meta["site"]["width"], meta["site"]["height"]) == (480, 3780)
    assert meta["rows"], "no rows"
    names = [layer["name"] for layer in meta["layers"]]
    for name in ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                 "Metal5", "TopMetal1", "TopMetal2"]:
        assert name in names, f"layer {name} missing from meta.json"
    kinds = {layer["name"]: layer["type"] for layer in meta["layers"]}
    assert kinds["Metal2"] == "ROUTING" and kinds["Via2"] == "CUT"
    directions = {layer["name"]: layer.get("direction") for layer in meta["layers"]}
    assert directions["Metal2"] == "V" and directions["Metal3"] == "H"


@pytest.mark.parametrize("name", ["insts.jsonl", "nets.jsonl", "bterms.jsonl"])
def test_lines_are_sorted_by_name(snapshot, name):
    records = read_jsonl(snapshot["folder"] / name)
    names = [record["name"] for record in records]
    assert names == sorted(names), f"{name} is not sorted by name"
    assert len(names) == len(set(names)), f"{name} repeats a name"


def shapes_are_valid(shapes, layers):
    for shape in shapes:
        layer, x1, y1, x2, y2 = shape
        if layer not in layers:
            return f"unknown layer in {shape}"
        if not (x1 < x2 and y1 < y2):
            return f"degenerate rectangle {shape}"
        if not all(isinstance(value, int) for value in (x1, y1, x2, y2)):
            return f"coordinates not in integer database units: {shape}"
    return None


def test_nets(snapshot):
    meta = json.loads((snapshot["folder"] / "meta.json").read_text())
    layers = {layer["name"] for layer in meta["layers"]}
    vias = json.loads((snapshot["folder"] / "vias.json").read_text())
    insts = {record["name"] for record in read_jsonl(snapshot["folder"] / "insts.jsonl")}
    bterms = {record["name"] for record in read_jsonl(snapshot["folder"] / "bterms.jsonl")}
    routed = 0
    for net in read_jsonl(snapshot["folder"] / "nets.jsonl"):
        name = net["name"]
        assert net["type"] in NET_TYPES, f"{name}: type {net['type']}"
        for inst, pin in net["terms"]:
            assert inst in insts or (inst == "PIN" and pin in bterms), f"{name}: term {inst} {pin}"
        problem = shapes_are_valid(net["shapes"], layers)
        assert problem is None, f"{name}: {problem}"
        for operation in net["wire"]:
            assert operation[0] in OPERATIONS, f"{name}: operation {operation}"
        for via in net["vias"]:
            operation = net["wire"][via["op"]]
            assert operation[0] in ("VIA", "TECH_VIA") and operation[1] == via["name"], \
                f"{name}: via entry {via} does not point at its operation {operation}"
            assert via["name"] in vias, f"{name}: via {via['name']} missing from vias.json"
            assert via["cuts"] == vias[via["name"]]["cuts"]
            assert via["cut_layer"] == vias[via["name"]]["cut_layer"]
        if net["type"] == "SIGNAL" and net["vias"]:
            routed += 1
    assert routed > 50, "too few routed signal nets for the development block"


def test_via_definitions(snapshot):
    vias = json.loads((snapshot["folder"] / "vias.json").read_text())
    assert vias, "vias.json is empty"
    for name, via in vias.items():
        assert via["kind"] in ("tech", "block"), name
        cuts = [shape for shape in via["shapes"] if shape[0] == via["cut_layer"]]
        assert len(cuts) == via["cuts"], f"{name}: cuts {via['cuts']} but {len(cuts)} cut shapes"
        layers = {shape[0] for shape in via["shapes"]}
        assert {via["bottom"], via["top"], via["cut_layer"]} <= layers, name


def test_masters_and_fillers(snapshot):
    masters = json.loads((snapshot["folder"] / "masters.json").read_text())
    fillers = {name for name, master in masters.items() if master["filler"]}
    assert {"sg13g2_fill_1", "sg13g2_fill_2"} & fillers, "the flow's filler cells are not marked"
    inverters = [name for name in masters if name.startswith("sg13g2_inv")]
    for name in inverters:
        pin = masters[name]["pins"]["A"]
        assert pin["direction"] == "INPUT"
        assert pin["gate_area_um2"], f"{name}/A has no gate area"


@pytest.mark.parametrize("fault", ["status", "fill"])
def test_fingerprint_follows_the_block(snapshot, workdir, fault):
    changed = workdir / f"{fault}.odb"
    result = run_openroad_python(ODB_EDIT, snapshot["database"], changed, fault)
    assert result.returncode == 0, result.stdout + result.stderr
    other = export(changed, workdir / fault)
    first = json.loads((snapshot["folder"] / "meta.json").read_text())["fingerprint"]
    second = json.loads((other / "meta.json").read_text())["fingerprint"]
    assert first != second, f"the fingerprint misses a change of {fault}"


def test_loaded_snapshot_matches_its_fingerprint(snapshot):
    """The exporter and the core compute the fingerprint the same way."""
    from alruba_fin.snapshot import load_snapshot

    loaded = load_snapshot(snapshot["folder"], verify=True)
    assert loaded.fingerprint == json.loads((snapshot["folder"] / "meta.json").read_text())["fingerprint"]


def test_tampered_snapshot_fails_its_fingerprint(snapshot, workdir):
    from alruba_fin.snapshot import load_snapshot

    copy = workdir / "copy"
    shutil.copytree(snapshot["folder"], copy)
    lines = (copy / "insts.jsonl").read_text().splitlines()
    record = json.loads(lines[0])
    record["origin"] = [record["origin"][0] + 480, record["origin"][1]]
    lines[0] = json.dumps(record, separators=(",", ":"), sort_keys=True)
    (copy / "insts.jsonl").write_text("\n".join(lines) + "\n")
    with pytest.raises(Exception):
        load_snapshot(copy, verify=True)
