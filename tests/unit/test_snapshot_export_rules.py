"""Technology layers and non-default rules in the exported snapshot."""

import json
import pathlib
import re
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from tiny_tool import ODB, TECH_LEF, build, openroad  # noqa: E402

from alruba_fin.snapshot import load_snapshot  # noqa: E402

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCK_WIDTHS = {"Metal3": 300, "Metal4": 360}

# The tiny block with a technology rule at twice the LEF width on every routing
# layer and a block rule on two layers, each used by one net without pins
RULES_SCRIPT = """
import json
import sys

import odb

source, target, clock_widths = sys.argv[1], sys.argv[2], json.loads(sys.argv[3])
database = odb.read_db(odb.dbDatabase.create(), source)
tech = database.getTech()
block = database.getChip().getBlock()

double = odb.dbTechNonDefaultRule.create(tech, "DOUBLE")
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        layer_rule = odb.dbTechLayerRule.create(double, layer)
        layer_rule.setWidth(2 * layer.getWidth())
        layer_rule.setSpacing(2 * layer.getSpacing())
clock = odb.dbTechNonDefaultRule.create(block, "CLOCK")
for name, width in clock_widths.items():
    layer_rule = odb.dbTechLayerRule.create(clock, tech.findLayer(name))
    layer_rule.setWidth(width)
    layer_rule.setSpacing(width)

for net_name, rule, paths in (
        ("double", double, [("Metal2", (14000, 3000), (14000, 7000))]),
        ("clock", clock, [("Metal3", (3000, 7500), (13000, 7500)),
                          ("Metal4", (12000, 3000), (12000, 8000))])):
    net = odb.dbNet.create(block, net_name)
    net.setNonDefaultRule(rule)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    for layer_name, start, end in paths:
        layer = tech.findLayer(layer_name)
        encoder.newPath(layer, "ROUTED", rule.getLayerRule(layer))
        encoder.addPoint(*start)
        encoder.addPoint(*end)
    encoder.end()

odb.write_db(database, target)
"""


@pytest.fixture(scope="module")
def exported(tmp_path_factory):
    folder = tmp_path_factory.mktemp("rules")
    script = folder / "add_rules.py"
    script.write_text(RULES_SCRIPT)
    database = folder / "tiny_rules.odb"
    openroad(script, build(folder), database, json.dumps(CLOCK_WIDTHS))
    openroad(ODB / "export.py", database, folder / "snapshot")
    meta = json.loads((folder / "snapshot" / "meta.json").read_text())
    return meta, load_snapshot(folder / "snapshot", verify=True)


def lef_routing_layers(path):
    """Name, direction, pitch and width of each routing layer, in database units."""
    text = re.sub(r"#.*", "", path.read_text())
    units = int(float(re.search(r"DATABASE\s+MICRONS\s+(\S+)\s*;", text).group(1)))
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        # The first statement of each keyword, so that spacing-table widths are skipped
        statements = {}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words and words[0] not in statements:
                statements[words[0]] = words[1:]
        if statements.get("TYPE") != ["ROUTING"]:
            continue
        layers.append({"name": match.group(1),
                       "direction": statements["DIRECTION"][0][0],
                       "pitch": round(float(statements["PITCH"][0]) * units),
                       "width": round(float(statements["WIDTH"][0]) * units)})
    return layers


def segment(layer, start, end, width):
    half = width // 2
    return [layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half]


def test_routing_layers_follow_the_technology_lef(exported):
    meta, _ = exported
    expected = lef_routing_layers(TECH_LEF)
    assert [layer["name"] for layer in expected] == ROUTING_LAYERS

    routing = [layer for layer in meta["layers"] if layer["type"] == "ROUTING"]
    assert [layer["name"] for layer in routing] == ROUTING_LAYERS
    assert [layer["routing_level"] for layer in routing] == list(range(1, 8))
    assert [{key: layer[key] for key in ("name", "direction", "pitch", "width")}
            for layer in routing] == expected
    assert meta["dbu_per_micron"] == 1000


def test_non_default_rules_give_their_routing_layer_widths(exported):
    meta, _ = exported
    widths = {layer["name"]: layer["width"] for layer in lef_routing_layers(TECH_LEF)}
    assert meta["rules"] == {"DOUBLE": {name: 2 * width for name, width in widths.items()},
                             "CLOCK": CLOCK_WIDTHS}


def test_rule_widths_reach_the_wire_shapes(exported):
    _, snapshot = exported
    double = snapshot.nets["double"]
    assert ["RULE", "DOUBLE"] in double.wire
    assert double.shapes == [segment("Metal2", (14000, 3000), (14000, 7000), 400)]

    clock = snapshot.nets["clock"]
    assert clock.wire.count(["RULE", "CLOCK"]) == 2
    assert clock.shapes == sorted([segment("Metal3", (3000, 7500), (13000, 7500), 300),
                                   segment("Metal4", (12000, 3000), (12000, 8000), 360)])
    for net in (double, clock):
        assert sorted(snapshot.geometry().shapes(net.wire)) == net.shapes
