"""Planning of antenna repairs: jumper span and place, diode sites, the choice between them."""

import pathlib
import sys
import types

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import antenna_layouts as cases  # noqa: E402
from alruba_fin import antenna  # noqa: E402
from alruba_fin.geometry import Rect  # noqa: E402
from alruba_fin.kit import load_kit  # noqa: E402
from alruba_fin.snapshot import load_snapshot  # noqa: E402

KIT = pathlib.Path(__file__).resolve().parents[2] / "kit" / "ihp-sg13g2.toml"


class Clear:
    """Rule engine stand-in that finds nothing in the way, or blocks one layer."""

    def __init__(self, blocked=()):
        self.die = Rect(0, 0, 100000, 400000)
        self.blocked = set(blocked)

    def check_metal(self, net, layer, rect, pad=None):
        return "blocked" if layer in self.blocked else None

    def check_cut(self, candidate):
        return "blocked" if candidate.via.cut_layer in self.blocked else None


@pytest.fixture(scope="module")
def kit():
    return load_kit(KIT)


def violating(kit, folder, ratio=206.0, **options):
    insts, nets, info = cases.long_net(cases.length_for(ratio), **options)
    snapshot = load_snapshot(cases.write(folder, insts, nets, row_orient=options.get("row_orient", "R0")))
    return antenna.AntennaModel(kit, snapshot), snapshot, info


def planner(model, snapshot, kit, top="Metal4", engine=None):
    return antenna.JumperPlanner(model, snapshot, kit, engine or Clear(), cases.GEOMETRY, top)


def stub_area(offset, entry):
    """Metal2 left on the gate when the jumper's first via stands offset above the entry."""
    x, y = entry
    rects = [(x - 100, y - 145, x + 100, y + 145),              # Via1 pad
             (x - 105, y + offset - 145, x + 105, y + offset + 145)]  # Via2 pad
    if offset:
        rects.append((x - 100, y - 100, x + 100, y + offset + 100))
    return cases.union_area(rects)


def test_jumper_span_and_place(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    violations = model.violations()
    assert [(v.gate, v.layer) for v in violations] == [(info["gate"], "Metal2")]
    wire, jumpers, cause = planner(model, snapshot, kit).plan(info["net"], violations, cases.GEOMETRY.shapes)
    assert cause == "" and len(jumpers) == 1
    jumper = jumpers[0]

    # Both pads of the Via2 run along the Metal2 wire; the gap is the Metal2 space
    assert jumper["via"] == "Via2_YY" and jumper["bridge_layer"] == "Metal3"
    assert jumper["span"] == 290 + 210
    assert jumper["gap_um"] == pytest.approx(0.21) and jumper["bridge_um"] == pytest.approx(0.79)

    # The first place up the wire where the gate's Metal2 meets the minimum area
    x, y = info["entry"]
    offset = jumper["from"][1] - y
    assert jumper["from"][0] == x and jumper["to"] == [x, y + offset + 500]
    assert offset % 50 == 0
    assert stub_area(offset, info["entry"]) >= 144000 > stub_area(offset - 50, info["entry"])

    # The new wire: Metal2 in two pieces 0.21 um apart, and the gate 10% under the limit
    shapes = cases.GEOMETRY.shapes(wire)
    metal2 = sorted(s[1:] for s in shapes if s[0] == "Metal2" and s[1] < x + 500 and s[3] > x - 500)
    groups = antenna._groups([tuple(r) for r in metal2], antenna._joined)
    assert len(groups) == 2
    low, high = sorted(groups, key=lambda group: min(r[1] for r in group))
    assert min(r[1] for r in high) - max(r[3] for r in low) == 210
    after = model.net(info["net"], shapes=shapes).ratios[info["gate"]]
    assert all(ratio.value <= 0.9 * ratio.limit for ratio in after.values())
    assert after["Metal2"].cumulative == pytest.approx(
        stub_area(offset, info["entry"]) / 1e6 / cases.GATE_AREA_UM2, rel=1e-9)


def test_no_jumper_without_a_layer_above(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    wire, _, cause = planner(model, snapshot, kit, top="Metal2").plan(
        info["net"], model.violations(), cases.GEOMETRY.shapes)
    assert wire is None and cause == "no routing layer above Metal2 for a jumper"


def test_no_jumper_where_the_bridge_layer_is_taken(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    wire, _, cause = planner(model, snapshot, kit, engine=Clear(["Metal3"])).plan(
        info["net"], model.violations(), cases.GEOMETRY.shapes)
    assert wire is None and cause.startswith("no legal jumper for u_gate/A on Metal2")


@pytest.mark.parametrize("orient, origin_y", [("R0", 0), ("MX", 3780)])
def test_diode_takes_the_nearest_filler_sites(kit, tmp_path, orient, origin_y):
    model, snapshot, info = violating(kit, tmp_path, row_orient=orient)
    sites = antenna.FillerSites(snapshot, model.rules)
    choice = sites.nearest(antenna._pin_centre(snapshot, info["gate"]), 15000)
    record = sites.take(choice, info["net"], "A")
    assert record["master"] == "sg13g2_antennanp" and record["orient"] == orient
    assert record["origin"] == [38880, origin_y]
    assert record["replaces"] == ["f_left_a", "f_left_b"]
    assert [(f["master"], f["origin"]) for f in record["fillers"]] == [("sg13g2_fill_1", [38400, origin_y])]

    # The sites are gone: the next diode goes to the right of the gate
    again = sites.take(sites.nearest(antenna._pin_centre(snapshot, info["gate"]), 15000), info["net"], "A")
    assert again["replaces"] == ["f_right"] and again["origin"][0] == 41760
    assert sites.nearest(antenna._pin_centre(snapshot, info["gate"]), 15000) is None


def stand_in_costs():
    return antenna.Costs(types.SimpleNamespace(settings=types.SimpleNamespace(corners=None), reference=None))


def test_cheaper_jumper_wins_then_diode_then_neither(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    violations = model.violations()
    costs = stand_in_costs()
    assert costs.kind == "stand-in"

    repair, cause = antenna.plan_repair(info["net"], violations, snapshot, planner(model, snapshot, kit),
                                        antenna.FillerSites(snapshot, model.rules), costs,
                                        cases.GEOMETRY.shapes)
    assert repair.method == "jumper" and not repair.diodes
    assert max(repair.cost_ns.values()) < antenna.STAND_IN_DIODE_FF / 1000.0

    repair, cause = antenna.plan_repair(info["net"], violations, snapshot,
                                        planner(model, snapshot, kit, top="Metal2"),
                                        antenna.FillerSites(snapshot, model.rules), costs,
                                        cases.GEOMETRY.shapes)
    assert repair.method == "diode" and len(repair.diodes) == 1 and repair.wire is None

    model, snapshot, info = violating(kit, tmp_path / "bare", fillers=False)
    repair, cause = antenna.plan_repair(info["net"], model.violations(), snapshot,
                                        planner(model, snapshot, kit, top="Metal2"),
                                        antenna.FillerSites(snapshot, model.rules), costs,
                                        cases.GEOMETRY.shapes)
    assert repair is None
    assert cause == "no routing layer above Metal2 for a jumper; no free filler sites within 40.0 um"


def test_routing_layers_leave_out_pin_stubs(kit, tmp_path):
    _, snapshot, _ = violating(kit, tmp_path)
    assert antenna.routing_range(snapshot) == ("Metal2", "Metal3")


def test_locked_nets():
    settings = types.SimpleNamespace(dont_touch=["clk*"])
    net = {"name": "n1", "special": False, "dont_touch": False, "wire_type": "ROUTED"}
    assert antenna._locked(net, settings) is None
    assert antenna._locked(dict(net, name="clk_a"), settings) == "dont-touch net"
    assert antenna._locked(dict(net, dont_touch=True), settings) == "dont-touch net"
    assert antenna._locked(dict(net, wire_type="FIXED"), settings) == "FIXED wiring"
    assert antenna._locked(dict(net, special=True), settings) == "special net"


def test_routed_repair_is_checked_for_opens_markers_and_ratios(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    net = info["net"]
    sites = antenna.FillerSites(snapshot, model.rules)
    repair = antenna.Repair(net, "diode", model.violations())
    repair.diodes = antenna.place_diodes(net, repair.gates, snapshot, sites, "A")
    wire = snapshot.nets[net].wire

    def check(result):
        result = dict({"unrouted": [], "markers": []}, **result)
        return antenna.check_repair(model, snapshot, sites, repair, result, cases.GEOMETRY.shapes)

    assert check({"wires": {}, "unrouted": [net]}) == "the router left the net unrouted"
    marker = {"type": "Metal Spacing", "layer": "Metal3", "box": [0, 0, 10, 10], "sources": [net, "other"]}
    cause = check({"wires": {net: wire}, "markers": [marker]})
    assert cause.startswith("router check: Metal Spacing on Metal3")
    assert check({"wires": {net: wire}}) == f"the router left {repair.diodes[0]['inst']}/A unconnected"

    # Joined to the gate's Metal2 the diode lifts the limit and the repair holds
    diode = repair.diodes[0]
    point = cases.pin_point({"master": diode["master"], "origin": diode["origin"]}, "A")
    gx, gy = info["entry"]
    joint = gy + 2000
    joined = wire + [["PATH", "Metal1", "ROUTED"], ["POINT", *point], ["TECH_VIA", "Via1_YY"],
                     ["PATH", "Metal2", "ROUTED"], ["POINT", *point], ["POINT", point[0], joint],
                     ["PATH", "Metal2", "ROUTED"], ["POINT", point[0], joint], ["POINT", gx, joint]]
    assert check({"wires": {net: joined}}) == ""
    assert not repair.remaining and repair.after[info["gate"]]["Metal2"].limit > 3200.0

    # Without the diode the same wire still breaks the limit
    bare = antenna.Repair(net, "jumper", model.violations())
    result = {"wires": {net: wire}, "unrouted": [], "markers": []}
    cause = antenna.check_repair(model, snapshot, sites, bare, result, cases.GEOMETRY.shapes)
    assert cause.startswith("u_gate/A still at 206.0 on Metal2")


def test_chained_wire_splits_into_router_paths():
    chain = [["PATH", "Metal1", "ROUTED"], ["POINT", 1000, 1000], ["TECH_VIA", "Via1_YY"],
             ["POINT_EXT", 1000, 6000, 0], ["TECH_VIA", "Via2_YX"], ["POINT", 9000, 6000],
             ["RECT", -100, -300, 100, 0], ["TECH_VIA", "Via2_YX"], ["POINT", 9000, 2000]]
    split = antenna.split_paths(chain, cases.VIAS)
    assert sorted(cases.GEOMETRY.shapes(split)) == sorted(cases.GEOMETRY.shapes(chain))
    paths = []
    for operation in split:
        if operation[0] == "PATH":
            paths.append([operation])
        else:
            paths[-1].append(operation)
    assert all(len(path) == 3 for path in paths)
    vias = [path for path in paths if path[2][0] == "TECH_VIA"]
    assert [(path[0][1], path[2][1]) for path in vias] == [("Metal1", "Via1_YY"), ("Metal2", "Via2_YX"),
                                                             ("Metal2", "Via2_YX")]
    segments = [path for path in paths if path[2][0] in ("POINT", "POINT_EXT")]
    assert all(path[1][1:3] <= path[2][1:3] for path in segments), "each segment from its lower end"
    with pytest.raises(ValueError):
        antenna.split_paths(chain + [["JUNCTION", 3, "Metal2", "ROUTED"]], cases.VIAS)


def test_far_diode_only_where_nothing_is_near(kit, tmp_path):
    insts, nets, info = cases.long_net(cases.length_for(206.0), fillers=False)
    gate_x = insts[1]["origin"][0]
    far = {"name": "f_far", "master": "sg13g2_fill_4", "origin": [gate_x + 30240, 0], "orient": "R0"}
    snapshot = load_snapshot(cases.write(tmp_path, insts + [far], nets))
    model = antenna.AntennaModel(kit, snapshot)
    sites = antenna.FillerSites(snapshot, model.rules)
    diodes = antenna.place_diodes(info["net"], [info["gate"]], snapshot, sites, "A")
    assert [(d["replaces"], d["origin"][0]) for d in diodes] == [(["f_far"], gate_x + 30240)]



def test_second_try_covers_gates_that_broke_after_routing(kit, tmp_path):
    model, snapshot, info = violating(kit, tmp_path)
    sites = antenna.FillerSites(snapshot, model.rules)
    repair = antenna.Repair(info["net"], "jumper", model.violations())
    repair.remaining = [antenna.Violation(info["net"], "u_drv/Y", "Metal3", 250.0, 200.0, False)]
    again = antenna.replan(repair, snapshot, sites, stand_in_costs(), model.rules)
    assert again.method == "diode" and len(again.diodes) == 2
    assert again.violations == repair.violations
