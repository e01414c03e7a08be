"""Joint choice of second cuts: the plan review's via cases on hand-made layouts."""

import json
import random
import time
import types

import pytest

from alruba_fin import changes
from alruba_fin.context import Context, OpenRoad
from alruba_fin.vias import ArrayRule, Component, ViaChoice, choose_vias, greedy, solve_component

from test_vias_layouts import Layout, load_test_kit

X, Y = 10000, 10000


@pytest.fixture(scope="module")
def kit():
    return load_test_kit()


class NoLimit:
    """Antenna hook of a block whose nets are far from their limits."""

    def headroom(self, net):
        return {}

    def cost(self, candidate):
        return {}


class FixedHeadroom:
    """Every candidate of a net spends the same share of one gate's headroom on one layer."""

    def __init__(self, room, cost):
        self.room, self.each = room, cost

    def headroom(self, net):
        return {("g/A", "Metal2"): self.room}

    def cost(self, candidate):
        return {("g/A", "Metal2"): self.each}


class StubLimit:
    """Timing hook that refuses a candidate whose stub metal exceeds a limit (dbu squared)."""

    def __init__(self, limit):
        self.limit = limit
        self.charged = []

    def fits(self, candidate):
        return candidate.stub_area <= self.limit

    def charge(self, candidate):
        if not self.fits(candidate):
            return False
        self.charged.append(candidate.number)
        return True


def choose(kit, layout, timing=None, antenna=None, **settings):
    choice = ViaChoice(kit, layout.snapshot(), dict({"workers": 2}, **settings), timing=timing,
                       antenna=antenna or NoLimit(), styles=True)
    return choice.run()


def taken(choice):
    return {(c.via.net, c.via.x, c.via.y): c for c in (choice.table[n] for n in choice.chosen)}


def l_shaped(layout, net="a", x=X, y=Y, west=2000):
    """Via2 between a Metal2 wire from the south and a Metal3 wire from the west, pads along the wires."""
    return layout.net(net).wire("Metal2", x, y - 2000, x, y).wire("Metal3", x - west, y, x, y).via("Via2_YX", x, y)


# L-shaped Via2: on-track on one layer only
def test_l_shaped_via2_is_on_track_on_one_layer_at_most(kit):
    layout = Layout()
    l_shaped(layout)
    choice = choose(kit, layout)
    boxes = {c.direction: c for c in choice.legal if not c.style}
    assert set(boxes) == set("EWNS")
    assert boxes["S"].on_track == {"Metal2": True, "Metal3": False}
    assert boxes["W"].on_track == {"Metal2": False, "Metal3": True}
    assert not any(all(c.on_track.values()) for c in choice.legal)
    # Either adds a 0.29 x 0.41 stub on the other layer, and the order of preference picks west
    assert boxes["S"].stub == {"Metal2": 0, "Metal3": 118900}
    assert boxes["W"].stub == {"Metal2": 118900, "Metal3": 0}
    assert boxes["N"].stub_area > boxes["W"].stub_area
    assert taken(choice)[("a", X, Y)].direction == "W"


def test_l_shaped_via2_keeps_the_stub_that_fits_its_share(kit):
    layout = Layout()
    l_shaped(layout)
    timing = StubLimit(120000)
    choice = choose(kit, layout, timing=timing)
    assert taken(choice)[("a", X, Y)].direction == "W"
    assert choice.report()["given_up_for_timing"] == 0
    assert len(timing.charged) == 1


def test_l_shaped_via2_is_given_up_where_every_stub_overdraws(kit):
    layout = Layout()
    l_shaped(layout)
    choice = choose(kit, layout, timing=StubLimit(100000))
    report = choice.report()
    assert not choice.chosen
    assert report["given_up_for_timing"] == 1
    (entry,) = report["left_alone"]
    assert {reason["rule"] for key, reason in entry["reasons"].items() if len(key) == 1} == {"timing"}


# Two components joined by ADJACENTCUTS
def adjacent_case(kit, layout):
    """Cut X has a neighbour 0.23 um above it. The east cut a of via A and the
    west cut b of via B lie 0.25 um from X on either side, 0.69 um apart, and
    each via has no other legal site."""
    cx, cy = 20000, 20000
    layout.supply("VSS", "Via2", (cx - 95, cy - 95, cx + 95, cy + 95))
    layout.supply("VSS", "Via2", (cx - 95, cy + 325, cx + 95, cy + 515))
    ax, bx = cx - 850, cx + 850
    for net, x, wire_end in (("na", ax, ax - 3000), ("nb", bx, bx + 3000)):
        layout.net(net).wire("Metal2", x, cy - 2000, x, cy).wire("Metal3", wire_end, cy, x, cy).via("Via2_YY", x, cy)
        # Supply wires 0.1 um beyond the north and south stretches
        for y in (cy + 555 + 100 + 100, cy - 555 - 100 - 100):
            layout.supply("VDD", "Metal3", (x - 400, y - 100, x + 400, y + 100))
    return ("na", ax, cy), ("nb", bx, cy)


def test_adjacent_cuts_join_two_components_and_allow_one_cut(kit):
    layout = Layout(die=(20000 - 1150, 0, 20000 + 1150, 40000))
    a, b = adjacent_case(kit, layout)
    choice = choose(kit, layout)
    legal = {(c.via.net, c.direction) for c in choice.legal if not c.style}
    assert legal == {("na", "E"), ("nb", "W")}
    numbers = [c.number for c in choice.legal if not c.style]
    assert not any(numbers[1] in choice.edges.get(n, ()) for n in numbers[:1]), "no pair rule joins a and b"
    assert len(choice.components) == 1
    assert len(taken(choice)) == 1
    report = choice.report()
    (entry,) = report["left_alone"]
    assert entry["reasons"]["E" if entry["net"] == "na" else "W"]["rule"] == "Via2 ADJACENTCUTS"


def test_each_of_the_two_alone_is_doubled(kit):
    layout = Layout(die=(20000 - 1150, 0, 20000 + 1150, 40000))
    adjacent_case(kit, layout)
    del layout.special["VSS"][1]
    choice = choose(kit, layout)
    assert len(taken(choice)) == 2


# A net's antenna headroom over two components
def two_far_vias(layout):
    l_shaped(layout, "n", X, Y)
    l_shaped(layout, "n", X + 20000, Y + 20000)


def test_headroom_split_over_two_places_is_spent_once(kit):
    layout = Layout()
    two_far_vias(layout)
    choice = choose(kit, layout, antenna=FixedHeadroom(1.0, 0.6))
    report = choice.report()
    assert len(choice.components) == 1
    assert len(taken(choice)) == 1
    assert report["antenna_rules"] == 1
    assert report["given_up_for_antenna_headroom"] == 1


def test_headroom_constraint_is_left_out_where_everything_fits(kit):
    layout = Layout()
    two_far_vias(layout)
    choice = choose(kit, layout, antenna=FixedHeadroom(1.2, 0.6))
    assert choice.report()["antenna_rules"] == 0
    assert len(choice.components) == 2
    assert len(taken(choice)) == 2


def test_candidate_over_the_headroom_alone_is_refused(kit):
    layout = Layout()
    l_shaped(layout)
    choice = choose(kit, layout, antenna=FixedHeadroom(0.5, 0.6))
    assert not choice.chosen
    (entry,) = choice.report()["left_alone"]
    assert entry["reasons"]["S"]["rule"] == "antenna headroom"
    assert entry["reasons"]["S"]["headroom"] == 0.5


# Array rule, added lazily
def cluster(rows, columns, gap, x=30000, y=30000):
    return [(x + c * (190 + gap), y + r * (190 + gap), x + c * (190 + gap) + 190, y + r * (190 + gap) + 190)
            for r in range(rows) for c in range(columns)]


def test_array_breach_found_after_solving_is_forbidden(kit):
    boxes = cluster(4, 4, 220)
    table = [types.SimpleNamespace(stub_units=0, rank=0), types.SimpleNamespace(stub_units=0, rank=0)]
    rule = ArrayRule(kit.cut("Via2"), (0,), {0: boxes[-1]}, tuple(boxes[:-1]), "Vn.b1")
    component = Component([0, 1], {0: [0], 1: [1]}, {}, [rule])
    assert greedy(component, table) == {1}
    outcome = solve_component(component, table, seed=1, deterministic_time=5.0)
    assert outcome.chosen == {1}
    assert rule.nogoods == [[0]]
    assert not rule.holds({0, 1}) and rule.holds({1})


# Time-out keeps the hint
def big_component(seed=3, vias=300):
    generator = random.Random(seed)
    table, groups, edges = [], {}, {}
    for via in range(vias):
        for rank in range(4):
            number = len(table)
            table.append(types.SimpleNamespace(stub_units=generator.randint(0, 12), rank=rank))
            groups.setdefault(via, []).append(number)
    for via in range(vias):
        for other in (via + 1, via + 17):
            if other >= vias:
                continue
            for first in groups[via]:
                for second in groups[other]:
                    if generator.random() < 0.45:
                        edges.setdefault(first, set()).add(second)
                        edges.setdefault(second, set()).add(first)
    return Component(list(range(len(table))), groups, edges, []), table


def feasible(component, chosen):
    per_via = [sum(1 for n in numbers if n in chosen) for numbers in component.vias.values()]
    return max(per_via) <= 1 and not any(other in chosen for n in chosen for other in component.edges.get(n, ()))


def test_component_out_of_time_keeps_the_greedy_result(kit):
    component, table = big_component()
    start = greedy(component, table)
    outcome = solve_component(component, table, seed=1, deterministic_time=1e-9)
    assert outcome.status != "OPTIMAL"
    assert outcome.found >= len(start) == outcome.greedy
    assert outcome.bound >= outcome.found
    assert feasible(component, outcome.chosen)
    longer = solve_component(component, table, seed=1, deterministic_time=0.5)
    assert feasible(component, longer.chosen) and longer.found >= outcome.found


# Same records with one and eight workers
def crowded_columns(layout, count=30):
    """Vias 0.92 um apart in columns, so that neighbours compete for the sites between them."""
    for column in range(6):
        for index in range(count):
            x, y = 5000 + column * 3000, 5000 + index * 920
            layout.net(f"n{column}_{index}").wire("Metal3", x - 2000, y, x, y).via("Via2_YX", x, y)


def test_same_records_with_one_and_eight_workers(kit):
    layout = Layout(die=(0, 0, 30000, 40000))
    crowded_columns(layout)
    first = choose(kit, layout, workers=1, seed=1)
    second = choose(kit, layout, workers=8, seed=1)
    assert first.report()["components"]["joint"] > 0
    assert json.dumps(first.records(), sort_keys=True) == json.dumps(second.records(), sort_keys=True)
    assert first.records()


def test_seed_does_not_change_the_records(kit):
    layout = Layout(die=(0, 0, 30000, 40000))
    crowded_columns(layout)
    first = choose(kit, layout, workers=4, seed=1)
    second = choose(kit, layout, workers=4, seed=12345)
    assert json.dumps(first.records(), sort_keys=True) == json.dumps(second.records(), sort_keys=True)


# Greedy order matters (the reference's classic example)
def greedy_order_case(layout):
    """Via A can use the site between A and B or its west site; B only the middle one."""
    ax, bx, y = 10000, 10900, 10000
    for net, x in (("a", ax), ("b", bx)):
        layout.net(net).wire("Metal2", x, y - 2000, x, y).via("Via2_YY", x, y)
        for level in (y + 555 + 200, y - 555 - 200):
            layout.supply("VDD", "Metal3", (x - 400, level - 100, x + 400, level + 100))
    layout.supply("VDD", "Metal2", (bx + 515 + 100, y - 1000, bx + 1500, y + 1000))


def test_joint_choice_beats_coordinate_order(kit):
    import importlib.util
    from test_vias_layouts import ROOT

    layout = Layout()
    greedy_order_case(layout)
    tool = choose(kit, layout)
    assert {(c.via.net, c.direction) for c in taken(tool).values()} == {("a", "W"), ("b", "W")}

    spec = importlib.util.spec_from_file_location("coordinate_vias", ROOT / "flow/scripts/coordinate_vias.py")
    script = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(script)
    walk = ViaChoice(kit, layout.snapshot(), {"workers": 1})
    walk.prepare()
    walk.build()
    assert [(walk.table[n].via.net, walk.table[n].direction) for n in sorted(script.walk(walk))] == [("a", "E")]


# Nets that are never edited
def test_locked_nets_are_left_alone_with_their_reason(kit):
    layout = Layout()
    l_shaped(layout, "keep", X, Y)
    layout.nets["keep"].dont_touch = True
    l_shaped(layout, "scan_en", X + 5000, Y)
    l_shaped(layout, "frozen", X + 10000, Y)
    layout.nets["frozen"].wire_type = "FIXED"
    l_shaped(layout, "free", X + 15000, Y)
    choice = choose(kit, layout, dont_touch=["scan_*"])
    assert set(net for net, _, _ in taken(choice)) == {"free"}
    reasons = {entry["net"]: entry.get("reason") for entry in choice.report()["left_alone"]}
    assert reasons == {"keep": "dont-touch", "scan_en": "dont-touch", "frozen": "FIXED wiring"}


def test_records_follow_the_change_list_format(kit):
    layout = Layout()
    l_shaped(layout)
    layout.net("b").wire("Metal2", X + 3000, Y, X + 3000, Y + 2000).via("Via1_XY", X + 3000, Y)
    choice = choose(kit, layout)
    records = choice.records()
    assert len(records) == 2
    for record in records:
        changes.check_record(record)
        new = record["new"]
        cuts = [shape for shape in new["shapes"] if shape[0] == new["cut_layer"]]
        assert len(cuts) == 2 and [new["cut_layer"], -95, -95, 95, 95] in cuts
    via2 = next(record for record in records if record["net"] == "a")
    assert via2["new"]["name"] == "Via2_YX_2W" and via2["old"] == "Via2_YX" and via2["at"] == [X, Y]


def test_step_result_through_the_context(kit, tmp_path):
    layout = Layout()
    l_shaped(layout)
    context = Context({"edit": {"workers": 2, "seed": 1}}, kit, layout.snapshot(), None, tmp_path,
                      OpenRoad(tmp_path / "logs"), time.monotonic() + 600)
    result = choose_vias(context, antenna=NoLimit())
    assert [record["direction"] for record in result.records] == ["W"]
    assert result.report["single_vias"] == 1 and result.report["doubled"] == 1
    assert result.report["timing_model"].startswith("not used")
    assert result.seconds > 0


# A via in a row of cuts 0.48 um apart
def test_longer_step_frees_a_via_in_a_row_of_cuts(kit):
    """Its neighbours lie 0.29 um away, adjacent but not too close, so a cut 0.22 um away breaks
    ADJACENTCUTS at the via's own cut, and a cut 0.29 um away does not."""
    layout = Layout()
    layout.net("a").wire("Metal3", X - 2000, Y, X, Y).via("Via2_YX", X, Y)
    for step in (-2, -1, 1, 2):
        x = X + 480 * step
        layout.supply("VSS", "Via2", (x - 95, Y - 95, x + 95, Y + 95))
    choice = choose(kit, layout)
    rules = {c.key(): choice.blocks[c.number].rule for c in choice.table if c.number in choice.blocks and not c.style}
    assert rules["N"] == rules["S"] == "Via2 ADJACENTCUTS"
    (record,) = choice.records()
    assert record["new"]["name"] in ("Via2_YX_2N480", "Via2_YX_2S480")
    cuts = [shape for shape in record["new"]["shapes"] if shape[0] == "Via2"]
    assert sorted(abs(shape[2]) for shape in cuts) == [95, 385]

    script = ViaChoice(kit, layout.snapshot(), {"workers": 1})
    script.prepare()
    assert not script.legal
