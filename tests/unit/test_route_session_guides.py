"""Guides of a diode net routed along its own former path, on the tiny block."""

import collections
import json
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
ODB = ROOT / "alruba_fin" / "odb"
TINY = ROOT / "tests" / "cases" / "tiny_block.py"
PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# Half a micron at 1000 database units per micron
MARGIN = 500

# Each case adds sg13g2_antennanp cells to the net, whose pin A then spans
# (380, 570) to (1050, 2680) from the cell origin. Only the cells listed under
# diodes are new; the old one stands for a diode of an earlier repair.
CASES = [
    {
        "name": "mixed",
        "net": "joined",
        "cells": {"diode_low": [3360, 2400], "diode_high": [12000, 2400], "diode_under": [7200, 2400],
                  "diode_old": [9600, 2400]},
        "diodes": ["diode_low", "diode_high", "diode_under"],
        "guides_before": [["Metal4", 100, 100, 900, 900], ["Metal2", 0, 0, 16320, 8580]],
        "shapes": [
            # diode_low: Metal2 off its top right corner
            ["Metal2", 5400, 5800, 5600, 7600],
            # diode_high: Metal3 above it, nearer than the Metal2 on its right
            ["Metal3", 11000, 5900, 14000, 6100],
            ["Metal2", 15000, 2600, 15200, 6000],
            # diode_under: Metal3 across its pin
            ["Metal3", 7000, 4000, 9000, 4200],
            # far from every diode
            ["Metal1", 800, 3000, 1000, 3400],
            ["Metal4", 6000, 7000, 6200, 8000],
            # cuts on or beside diode pins, which must not count as shapes to reach
            ["Via2", 3900, 4000, 4090, 4190],
            ["Via1", 12500, 3000, 12690, 3190],
            ["Via1", 9000, 4000, 9190, 4190],
        ],
        "nearest": {"diode_low": "Metal2", "diode_high": "Metal3", "diode_under": "Metal3"},
    },
    {
        "name": "cuts_only",
        "net": "joined",
        "cells": {"diode_low": [3360, 2400]},
        "diodes": ["diode_low"],
        "guides_before": [],
        "shapes": [["Via1", 3900, 4000, 4090, 4190], ["Via2", 5400, 5800, 5590, 5990]],
    },
    {
        "name": "no_shapes",
        "net": "joined",
        "cells": {"diode_low": [3360, 2400]},
        "diodes": ["diode_low"],
        "guides_before": [],
        "shapes": [],
    },
]

DRIVER = """\
import json
import sys

import odb

sys.path.insert(0, sys.argv[1])
import route_session

database_path, cases_path, out_path = sys.argv[2:5]
results = []
for case in json.loads(open(cases_path).read()):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    net = block.findNet(case["net"])

    pins = {}
    master = database.findMaster("sg13g2_antennanp")
    for name, (x, y) in case["cells"].items():
        inst = odb.dbInst.create(block, master, name)
        inst.setOrient("R0")
        inst.setOrigin(x, y)
        inst.setPlacementStatus("PLACED")
        iterm = inst.findITerm("A")
        iterm.connect(net)
        box = iterm.getBBox()
        pins[name] = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    for name, x1, y1, x2, y2 in case["guides_before"]:
        layer = tech.findLayer(name)
        odb.dbGuide.create(net, layer, layer, odb.Rect(x1, y1, x2, y2), False)

    def guides():
        found = []
        for guide in net.getGuides():
            box = guide.getBox()
            found.append([guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        return found

    before = guides()
    error = None
    try:
        route_session.guide_own_path(net, [tuple(shape) for shape in case["shapes"]], set(case["diodes"]),
                                     tech, int(sys.argv[5]))
    except Exception as failure:
        error = f"{type(failure).__name__}: {failure}"
    results.append({"name": case["name"], "pins": pins, "before": before, "after": guides(), "error": error,
                    "dbu": block.getDbUnitsPerMicron(),
                    "routing": [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]})

open(out_path, "w").write(json.dumps(results))
"""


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
def results(tmp_path_factory):
    for path in (TECH_LEF, CELL_LEF):
        if not path.is_file():
            pytest.fail(f"{path} is missing (is FLOW_HOME set?), so this test cannot run")
    folder = tmp_path_factory.mktemp("route_session_guides")
    database = folder / "tiny.odb"
    must(openroad(TINY, TECH_LEF, CELL_LEF, database))
    (folder / "cases.json").write_text(json.dumps(CASES))
    (folder / "driver.py").write_text(DRIVER)
    must(openroad(folder / "driver.py", ODB, database, folder / "cases.json", folder / "out.json", MARGIN))
    found = {item["name"]: item for item in json.loads((folder / "out.json").read_text())}
    if sorted(found) != sorted(case["name"] for case in CASES):
        pytest.fail(f"the driver answered for {sorted(found)} only")
    return found


def case_named(name):
    return next(case for case in CASES if case["name"] == name)


def gap(box, shape, metric):
    _, x1, y1, x2, y2 = shape
    dx = max(x1 - box[2], box[0] - x2, 0)
    dy = max(y1 - box[3], box[1] - y2, 0)
    return dx + dy if metric == "manhattan" else (dx * dx + dy * dy) ** 0.5


def nearest_shape(box, routed):
    """The routing shape with the least gap to the pin's box.

    The cases are laid out so that the nearest shape is the same by either
    distance and no other shape is as near.
    """
    found = []
    for metric in ("manhattan", "euclidean"):
        ranked = sorted(routed, key=lambda shape: gap(box, shape, metric))
        assert gap(box, ranked[0], metric) < gap(box, ranked[1], metric), "two shapes are equally near"
        found.append(ranked[0])
    assert found[0] == found[1], "the nearest shape depends on the distance used"
    return found[0]


def nearest_point(box, shape):
    """A point of the shape nearest to the pin's box.

    Where the two overlap on an axis any point of the overlap will do, and
    the box spanning pin and point is the same for each.
    """
    _, x1, y1, x2, y2 = shape
    return min(max(box[0], x1), x2), min(max(box[1], y1), y2)


def routing_shapes(case):
    return [shape for shape in case["shapes"] if shape[0] in ROUTING_LAYERS]


def diode_boxes(case, pins):
    """Per new diode, its nearest shape's layer and one box on every layer up to it."""
    expected = {}
    for name in case["diodes"]:
        pin = pins[name]
        nearest = nearest_shape(pin, routing_shapes(case))
        x, y = nearest_point(pin, nearest)
        reach = [min(pin[0], x) - MARGIN, min(pin[1], y) - MARGIN, max(pin[2], x) + MARGIN,
                 max(pin[3], y) + MARGIN]
        top = ROUTING_LAYERS.index(nearest[0])
        expected[name] = (nearest[0], [[layer, *reach] for layer in ROUTING_LAYERS[:top + 1]])
    return expected


def counted(boxes):
    return collections.Counter(tuple(box) for box in boxes)


# Block read back

def test_block_units_and_routing_layers(results):
    assert results["mixed"]["dbu"] == 1000
    assert results["mixed"]["routing"] == ROUTING_LAYERS


def test_diode_pins_are_where_the_cases_expect(results):
    for name, (x, y) in case_named("mixed")["cells"].items():
        assert results["mixed"]["pins"][name] == [x + 380, y + 570, x + 1050, y + 2680]


# Former shapes

def test_every_routing_shape_is_a_guide_and_cuts_give_none(results):
    case = case_named("mixed")
    result = results["mixed"]
    assert result["error"] is None
    after = counted(result["after"])
    for shape in routing_shapes(case):
        assert after[tuple(shape)] >= 1, f"{shape} has no guide"
    assert not [box for box in after if box[0] not in ROUTING_LAYERS]


# Diode boxes

def test_guides_are_the_shapes_and_the_diode_boxes_only(results):
    case = case_named("mixed")
    result = results["mixed"]
    expected = diode_boxes(case, result["pins"])
    assert {name: layer for name, (layer, _) in expected.items()} == case["nearest"]
    wanted = counted(routing_shapes(case))
    for _, boxes in expected.values():
        wanted.update(counted(boxes))
    assert counted(result["after"]) == wanted


@pytest.mark.parametrize("name", ["diode_low", "diode_high", "diode_under"])
def test_diode_box_covers_pin_and_nearest_point_with_margin(results, name):
    case = case_named("mixed")
    result = results["mixed"]
    pin = result["pins"][name]
    layer, boxes = diode_boxes(case, result["pins"])[name]
    x, y = nearest_point(pin, nearest_shape(pin, routing_shapes(case)))
    reach = boxes[0][1:]
    assert reach[0] <= min(pin[0], x) - MARGIN and reach[1] <= min(pin[1], y) - MARGIN
    assert reach[2] >= max(pin[2], x) + MARGIN and reach[3] >= max(pin[3], y) + MARGIN
    extra = counted(result["after"]) - counted(routing_shapes(case))
    layers = sorted((box[0] for box in extra.elements() if list(box[1:]) == reach), key=ROUTING_LAYERS.index)
    assert layers == ROUTING_LAYERS[:ROUTING_LAYERS.index(layer) + 1]


def test_nearer_higher_shape_takes_boxes_up_to_its_layer(results):
    result = results["mixed"]
    pin = result["pins"]["diode_high"]
    reach = [pin[0] - MARGIN, pin[1] - MARGIN, pin[2] + MARGIN, 5900 + MARGIN]
    layers = sorted(box[0] for box in result["after"] if box[1:] == reach)
    assert layers == ["Metal1", "Metal2", "Metal3"]


# Nothing to guide along

@pytest.mark.parametrize("name", ["cuts_only", "no_shapes"])
def test_no_routing_shape_fails(results, name):
    assert results[name]["error"] is not None


# Guides from before

def test_earlier_guides_are_gone(results):
    case = case_named("mixed")
    result = results["mixed"]
    assert counted(result["before"]) == counted(case["guides_before"])
    left = counted(result["after"]) - counted(routing_shapes(case))
    for box in case["guides_before"]:
        assert tuple(box) not in left, f"{box} was kept"
