"""The via counter of the via bar: only second cuts on single vias that exist in R0."""

import json
import pathlib
import re
import shutil

import pytest

from conftest import ROOT, read_jsonl, run_openroad_python

pytestmark = pytest.mark.needs_openroad

COUNTER = ROOT / "flow" / "scripts" / "count_vias.py"
PLANTER = pathlib.Path(__file__).parent / "odb_vias.py"
EXPORTER = ROOT / "alruba_fin" / "odb" / "export.py"


def plantable(nets, kinds, layer=None):
    """Nets whose wires the planter can copy, with a single via (on a layer, if given)."""
    found = []
    for net in nets:
        if net["type"] not in kinds or net["special"]:
            continue
        if any(operation[0] == "RECT" for operation in net["wire"]):
            continue
        singles = [via for via in net["vias"] if via["cuts"] == 1 and
                   (layer is None or via["cut_layer"] == layer)]
        if singles:
            found.append((net, singles[0]))
    return found


def plant(source, target, folder, plan):
    path = folder / (pathlib.Path(target).stem + "_plan.json")
    path.write_text(json.dumps(plan))
    result = run_openroad_python(PLANTER, source, target, path)
    assert result.returncode == 0, result.stdout + result.stderr
    return target


def count(r0, judged):
    if not COUNTER.is_file():
        pytest.fail(f"{COUNTER} does not exist")
    result = run_openroad_python(COUNTER, r0, judged, timeout=900)
    return result


def parse(result):
    text = result.stdout + result.stderr
    signal = re.search(r"\bsignal_doubled=(\d+)", text)
    clock = re.search(r"\bclock_doubled=(\d+)", text)
    assert result.returncode == 0 and signal and clock, f"counter output not understood:\n{text}"
    return int(signal.group(1)), int(clock.group(1))


@pytest.fixture(scope="module")
def planted(dev_block):
    """R0 with one via already doubled (the base), and a judged copy of it.

    The judged copy doubles one more signal via and one clock via, and adds a
    new two-cut via where the base has none. Only those two doubled vias count.
    """
    folder = ROOT / "build" / "t6" / "spec" / "count_vias"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    nets = read_jsonl(pathlib.Path(dev_block["snapshot"]) / "nets.jsonl")
    signals = plantable(nets, ("SIGNAL",), "Via2")
    clocks = plantable(nets, ("CLOCK",))
    if len(signals) < 3 or not clocks:
        pytest.fail("the development block has too few plantable nets")
    (first, first_via), (second, second_via), (third, third_via) = signals[:3]
    clock, clock_via = clocks[0]

    base = plant(dev_block["odb"], folder / "base.odb", folder,
                 {"double": [[first["name"], first_via["x"], first_via["y"], "E"]]})
    judged = plant(base, folder / "judged.odb", folder, {
        "double": [[second["name"], second_via["x"], second_via["y"], "E"],
                   [clock["name"], clock_via["x"], clock_via["y"], "E"]],
        "add": [[third["name"], third_via["x"] + 3000, third_via["y"], "N"]]})
    return {"base": base, "judged": judged, "folder": folder}


def test_counts_only_new_second_cuts_on_single_vias_of_r0(planted):
    assert parse(count(planted["base"], planted["judged"])) == (1, 1)


def test_block_against_itself_counts_nothing(planted):
    assert parse(count(planted["base"], planted["base"])) == (0, 0)


def test_already_double_via_of_r0_is_not_counted(planted, dev_block):
    """Against the untouched R0 the base's planted double via counts, and the judged one has two."""
    assert parse(count(dev_block["odb"], planted["base"])) == (1, 0)
    assert parse(count(dev_block["odb"], planted["judged"])) == (2, 1)


def test_unreadable_database_fails(planted):
    result = count(planted["base"], planted["folder"] / "absent.odb")
    assert result.returncode != 0
    broken = planted["folder"] / "broken.odb"
    broken.write_bytes(b"not a database")
    assert count(planted["base"], broken).returncode != 0


def test_parser_refuses_output_without_counts():
    class Result:
        returncode = 0
        stdout = "counted\n"
        stderr = ""

    with pytest.raises(AssertionError):
        parse(Result())
