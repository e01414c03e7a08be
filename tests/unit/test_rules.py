"""One-shape and two-shape rules on hand-made layouts."""

import pytest

from alruba_fin.geometry import Rect
from alruba_fin.rules import RuleEngine, array_breach, new_array_breaches, region_boxes
from alruba_fin.vias import candidates, restyled, single_vias

from test_vias_layouts import Layout, load_test_kit

X, Y = 10000, 10000


@pytest.fixture(scope="module")
def kit():
    return load_test_kit()


def setup(kit, layout):
    snapshot = layout.snapshot()
    engine = RuleEngine(kit, snapshot)
    vias, skipped = single_vias(snapshot, {}, kit)
    return engine, {(via.net, via.x, via.y): via for via in vias}


def candidate(kit, vias, net, direction, x=X, y=Y):
    return {c.direction: c for c in candidates(vias[(net, x, y)], kit)}[direction]


def via2(layout, net="a", x=X, y=Y, name="Via2_XY"):
    """A Via2 with its Metal2 wire leaving south and its Metal3 wire leaving west."""
    return layout.net(net).wire("Metal2", x, y - 2000, x, y).wire("Metal3", x - 2000, y, x, y).via(name, x, y)


def test_clean_candidate_passes(kit):
    layout = Layout()
    via2(layout)
    engine, vias = setup(kit, layout)
    for direction in "EWNS":
        assert engine.check_alone(candidate(kit, vias, "a", direction)) is None


@pytest.mark.parametrize("gap, blocked", [(200, True), (210, False)])
def test_space_to_another_net(kit, gap, blocked):
    layout = Layout()
    via2(layout)
    # The north candidate stretches the Metal3 pad to y + 555
    top = Y + 555 + gap
    layout.net("b").wire("Metal3", X - 3000, top + 100, X + 3000, top + 100)
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "N"))
    if blocked:
        assert block.rule == "Mn.b" and block.layer == "Metal3" and block.other["net"] == "b"
    else:
        assert block is None


@pytest.mark.parametrize("gap, blocked", [(220, True), (240, False)])
def test_wide_strap_sees_the_merged_edge(kit, gap, blocked):
    """The south candidate lengthens the net's Metal3 edge that faces a 1 um strap to 1.355 um.

    Alone its edge runs 0.41 um, and the wire's edge before it 0.945 um, so
    only the merged edge selects the 0.24 um column of the table (Mn.e).
    """
    layout = Layout()
    layout.net("a").wire("Metal2", X, Y - 2000, X, Y).wire("Metal3", X, Y, X, Y + 700).via("Via2_XY", X, Y)
    layout.supply("VDD", "Metal3", (X + 100 + gap, Y - 1000, X + 1100 + gap, Y + 2000))
    engine, vias = setup(kit, layout)
    south = candidate(kit, vias, "a", "S")
    assert south.added[-1] == ("Metal3", Rect(X - 100, Y - 555, X + 100, Y - 145))
    block = engine.check_alone(south)
    if blocked:
        assert block.rule == "Mn.e" and block.other["kind"] == "supply"
    else:
        assert block is None


def test_cut_space(kit):
    layout = Layout()
    via2(layout)
    # East second cut spans x + 315 to x + 505; another net's cut 0.21 um further
    layout.supply("VSS", "Via2", (X + 715, Y - 95, X + 905, Y + 95))
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    assert block.rule == "Vn.b" and block.layer == "Via2"


@pytest.mark.parametrize("third, blocked", [(True, True), (False, False)])
def test_adjacent_cuts_of_the_new_cut(kit, third, blocked):
    """The new cut has its own via's cut at 0.22 um and one at 0.25 um; a third at 0.30 um breaks the rule."""
    layout = Layout()
    via2(layout)
    layout.supply("VSS", "Via2", (X + 315, Y + 345, X + 505, Y + 535))
    if third:
        layout.supply("VSS", "Via2", (X + 315, Y - 585, X + 505, Y - 395))
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    if blocked:
        assert block.rule == "Via2 ADJACENTCUTS"
    else:
        assert block is None


def test_adjacent_cuts_of_an_existing_cut(kit):
    """An existing cut with two neighbours, one close, may not get a third."""
    layout = Layout()
    via2(layout)
    # Cut X sits 0.25 um above the new east cut, with neighbours 0.23 um and 0.30 um away
    layout.supply("VSS", "Via2", (X + 315, Y + 345, X + 505, Y + 535))
    layout.supply("VSS", "Via2", (X + 315, Y + 765, X + 505, Y + 955))
    layout.supply("VSS", "Via2", (X + 805, Y + 345, X + 995, Y + 535))
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    assert block.rule == "Via2 ADJACENTCUTS"
    assert block.other["rect"] == [X + 315, Y + 345, X + 505, Y + 535]


def test_adjacent_cuts_of_an_existing_cut_counts_its_far_neighbours(kit):
    """Cut X lies 0.25 um east of the new cut, and its own neighbours 0.23 um east and 0.28 um north of it.

    The east one is 0.67 um from the new cut, further than the new cut's own
    reach, and must still count for X.
    """
    layout = Layout()
    via2(layout)
    layout.supply("VSS", "Via2", (X + 755, Y - 95, X + 945, Y + 95))
    layout.supply("VSS", "Via2", (X + 1175, Y - 95, X + 1365, Y + 95))
    layout.supply("VSS", "Via2", (X + 755, Y + 375, X + 945, Y + 565))
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    assert block.rule == "Via2 ADJACENTCUTS"
    assert block.other["rect"] == [X + 755, Y - 95, X + 945, Y + 95]

    # The same through the screening, which filters a neighbourhood of the via
    from alruba_fin.vias import ViaChoice
    choice = ViaChoice(kit, layout.snapshot(), {"workers": 1})
    choice.prepare()
    (east,) = [c for c in choice.table if c.direction == "E"]
    assert choice.blocks[east.number].rule == "Via2 ADJACENTCUTS"


@pytest.mark.parametrize("gap, blocked", [(400, True), (420, False)])
def test_space_to_fill(kit, gap, blocked):
    layout = Layout()
    via2(layout)
    # The east candidate stretches the Metal2 pad to x + 555
    layout.fill("Metal2", (X + 555 + gap, Y - 2000, X + 3000 + gap, Y + 2000))
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    assert (block is not None and block.rule == "MFil.c") == blocked


def test_die_edge(kit):
    layout = Layout(die=(9700, 0, 40000, 40000))
    layout.net("a").wire("Metal2", X, Y - 2000, X, Y).wire("Metal3", X, Y, X + 2000, Y).via("Via2_XY", X, Y)
    engine, vias = setup(kit, layout)
    assert engine.check_alone(candidate(kit, vias, "a", "W")).rule == "die area"
    assert engine.check_alone(candidate(kit, vias, "a", "E")) is None


def test_notch_in_the_nets_own_metal(kit):
    """The east stretch runs 0.1 um beside the net's own wire, which joins it further south: a notch."""
    layout = Layout()
    layout.net("a").wire("Metal2", X, Y - 1000, X, Y).wire("Metal2", X, Y - 1000, X + 755, Y - 1000) \
        .wire("Metal2", X + 755, Y - 1000, X + 755, Y + 2000).wire("Metal3", X - 2000, Y, X, Y) \
        .via("Via2_XY", X, Y)
    engine, vias = setup(kit, layout)
    block = engine.check_alone(candidate(kit, vias, "a", "E"))
    assert block.rule == "Mn.b" and block.layer == "Metal2" and block.other["net"] == "a"


def test_own_pad_fills_the_corner(kit):
    """The wire's end and the east stretch come 0.045 um apart, but the old pad lies between them."""
    layout = Layout()
    layout.net("a").wire("Metal2", X, Y - 1000, X, Y).wire("Metal3", X - 2000, Y, X, Y).via("Via2_YY", X, Y)
    engine, vias = setup(kit, layout)
    assert engine.check_alone(candidate(kit, vias, "a", "E")) is None


def test_bar_pad_avoids_a_neighbour_beside_the_stretch(kit):
    """A pin 0.17 um beside the stretched Metal1 pad blocks it, while the 0.21 um bar keeps 0.21 um."""
    layout = Layout()
    layout.net("a").wire("Metal2", X, Y, X, Y + 2000).via("Via1_XY", X, Y).pin("u1", "A", "Metal1",
                                                                            (X - 145, Y - 300, X + 145, Y + 300))
    layout.pin("u1", "B", None, "Metal1", (X + 315, Y - 1000, X + 600, Y + 1000))
    engine, vias = setup(kit, layout)
    south = candidate(kit, vias, "a", "S")
    block = engine.check_alone(south)
    assert block.rule == "M1.b" and block.layer == "Metal1"
    variants = {variant.style: variant for variant in restyled(south, kit, "Metal1")}
    assert engine.check_alone(variants["bx"]) is None
    assert variants["bx"].pads["Metal1"][1] == Rect(X - 105, Y - 555, X + 105, Y + 145)


def test_conflicts_between_candidates(kit):
    layout = Layout()
    via2(layout, "a", X, Y)
    via2(layout, "b", X + 1020, Y)
    via2(layout, "a", X, Y + 3000)
    via2(layout, "a", X + 820, Y + 3000)
    engine, vias = setup(kit, layout)
    east = candidate(kit, vias, "a", "E")
    west = candidate(kit, vias, "b", "W", X + 1020, Y)
    assert engine.conflict(east, west).rule == "Vn.b"
    assert engine.conflict(east, candidate(kit, vias, "b", "E", X + 1020, Y)) is None
    # Two stretches of one net that meet merge into one shape
    first = candidate(kit, vias, "a", "E", X, Y + 3000)
    second = candidate(kit, vias, "a", "W", X + 820, Y + 3000)
    assert engine.conflict(first, second).rule == "Vn.b"
    lower = candidate(kit, vias, "a", "N", X, Y + 3000)
    assert engine.conflict(lower, candidate(kit, vias, "a", "N", X + 820, Y + 3000)) is None


def cluster(rows, columns, gap_x, gap_y, x=20000, y=20000):
    return [(x + c * (190 + gap_x), y + r * (190 + gap_y), x + c * (190 + gap_x) + 190, y + r * (190 + gap_y) + 190)
            for r in range(rows) for c in range(columns)]


def test_array_rule_on_cut_clusters(kit):
    rules = kit.cut("Via2")
    assert region_boxes(array_breach(rules, cluster(4, 4, 220, 220)))
    assert region_boxes(array_breach(rules, cluster(5, 6, 220, 230)))
    assert not region_boxes(array_breach(rules, cluster(3, 4, 220, 220)))
    assert not region_boxes(array_breach(rules, cluster(4, 4, 290, 220)))
    assert not region_boxes(array_breach(rules, cluster(4, 4, 220, 290)))
    boxes = cluster(4, 4, 220, 220)
    assert not region_boxes(array_breach(rules, boxes[:-1]))
    assert new_array_breaches(rules, boxes[:-1], boxes[-1:])
