"""Vias left single after charging, offered once more once later cuts have given gains back."""

import pytest

from alruba_fin import timing
from alruba_fin.vias import TimingCost, ViaChoice

from test_planning_budget import left_of
from test_timing_budget import make_view, path
from test_vias import FixedHeadroom, NoLimit, X, Y, adjacent_case, l_shaped, two_far_vias
from test_vias_layouts import Layout, load_test_kit
from test_vias_timing import LinearModel

PERIOD = 1.0
SHARE = 0.01 * PERIOD
WIDTHS = {"Metal2": 200, "Metal3": 200}


@pytest.fixture(scope="module")
def kit():
    return load_test_kit()


class NetModel:
    """Delay change by net: a driver (kOhm) into the added capacitance, and the cut's series resistance
    into the load behind it (fF)."""

    def __init__(self, drive_kohm, load_ff):
        self.drive, self.load = drive_kohm, load_ff

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        picoseconds = self.drive.get(net, 0.0) * added_cap_ff + series_ohm * self.load.get(net, 0.0) / 1000.0
        return {"slow": picoseconds / 1000.0}


def run(kit, layout, cost, antenna=None):
    choice = ViaChoice(kit, layout.snapshot(), {"workers": 1}, timing=cost, antenna=antenna or NoLimit(),
                       styles=True)
    return choice.run()


def doubled_nets(choice):
    return sorted(choice.table[n].via.net for n in choice.chosen)


def candidates_of(choice, net):
    return [c for c in choice.legal if c.via.net == net and not c.style]


# A refused cut that fits once a later cut has given a gain back

def shared_path_view():
    """e/D fails setup, so it has the 10 ps share alone, and nets first, middle and last lie on its
    worst setup and hold paths. h/D holds the worst hold slack, which leaves e/D 0.45 ns of hold."""
    nets = ["first", "middle", "last"]
    worst = path(nets, ["clk"], ["clk"])
    return make_view([("e/D", -0.05, 0.5, {"setup": worst, "hold": worst}),
                      ("h/D", 0.5, 0.05, {"setup": path(["other"], ["clk"], ["clk"]),
                                          "hold": path(["other"], ["clk"], ["clk"])})],
                     period=PERIOD)


def three_in_a_row():
    """Three L-shaped Via2s 5 um apart, so they are charged first, middle, last.

    A weak driver makes the enclosure metal of first and middle cost e/D about 6 ps each, so the
    two overdraw its 10 ps share. last drives a heavy load through the cut, which its second
    cut speeds up by 10 ps in both extractions.
    """
    layout = Layout()
    for step, net in enumerate(("first", "middle", "last")):
        l_shaped(layout, net, X + 5000 * step, Y)
    model = NetModel({"first": 80.0, "middle": 80.0}, {"last": 1000.0})
    cost = TimingCost(timing.Budget([shared_path_view()], model), WIDTHS, 1000, timing.CUT_OHM)
    return layout, cost


def harm_ns(cost, candidate):
    return max(cost.delays(candidate)["func-slow"])


def test_refused_cut_is_doubled_on_the_second_offer(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    layout, cost = three_in_a_row()
    choice = run(kit, layout, cost)

    # Premises: middle fits the share alone but not after first
    first = min(candidates_of(choice, "first"), key=lambda c: c.stub_area)
    west = next(c for c in candidates_of(choice, "middle") if c.direction == "W")
    gain = -max(cost.delays(next(c for c in candidates_of(choice, "last") if c.direction == "W"))["func-slow"])
    assert gain == pytest.approx(0.01)
    assert harm_ns(cost, west) < SHARE < harm_ns(cost, first) + harm_ns(cost, west)
    assert harm_ns(cost, first) + harm_ns(cost, west) - timing.CREDIT_PART * gain <= SHARE
    survivors = {c.number for c in choice.survivors}
    middle = [c for c in choice.legal if c.via.net == "middle"]
    assert west.number in survivors
    assert {c.number for c in middle} & survivors <= choice.charge_refused

    assert doubled_nets(choice) == ["first", "last", "middle"]
    assert {choice.table[n].via.net: choice.table[n].direction for n in choice.chosen}["middle"] == "W"
    report = choice.report()
    assert report["doubled_when_offered_again"] == 1
    assert report["doubled"] == 3
    assert report["given_up_for_timing"] == 0
    # The second offer charged the budget as well
    expected = SHARE - harm_ns(cost, first) + timing.CREDIT_PART * gain - harm_ns(cost, west)
    assert left_of(cost.budget, "e/D") == pytest.approx(expected)


def test_without_credit_the_refused_cut_stays_single(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    monkeypatch.setattr(timing, "CREDIT_PART", 0)
    layout, cost = three_in_a_row()
    choice = run(kit, layout, cost)
    assert doubled_nets(choice) == ["first", "last"]
    report = choice.report()
    assert report["doubled_when_offered_again"] == 0
    assert report["given_up_for_timing"] == 1
    (entry,) = report["left_alone"]
    assert entry["net"] == "middle"
    assert entry["reasons"]["W"]["rule"] == "timing"
    assert entry["reasons"]["W"]["refused_by"][0]["endpoint"] == "e/D"


# Second offers that a chosen cut or a rule still forbids

def roomy_cost(nets):
    """Each net on its own endpoint with 0.5 ns of setup and 0.2 ns of hold, so every cut fits."""
    endpoints = [(f"{net}_end/D", 0.5, 0.2, {"setup": path([net], ["clk"], ["clk"]),
                                             "hold": path([net], ["clk"], ["clk"])}) for net in nets]
    endpoints.append(("h/D", 0.5, 0.05, {"hold": path(["other"], ["clk"], ["clk"])}))
    view = make_view(endpoints, period=PERIOD)
    return TimingCost(timing.Budget([view], LinearModel()), WIDTHS, 1000, timing.CUT_OHM)


def assert_left_single(choice, cost, rule):
    """One via doubled; the other's legal candidates fit the budget and are still not taken."""
    report = choice.report()
    assert len(choice.chosen) == 1
    assert report["doubled_when_offered_again"] == 0
    assert report["given_up_for_timing"] == 0
    (entry,) = report["left_alone"]
    lost = [c for c in choice.survivors if c.via.net == entry["net"] and (c.via.x, c.via.y) == tuple(entry["at"])]
    assert lost and all(cost.fits(c) for c in lost)
    assert not {c.number for c in lost} & choice.charge_refused
    assert rule in {reason["rule"] for reason in entry["reasons"].values()}


def facing_pair(layout, x=X, y=Y, gap=150):
    """Via2s of nets a and b in one column, whose north and south sites leave their cuts 0.15 um apart.

    Metal2 supply strips 0.1 um beside the pads and Metal3 ones 0.1 um beyond the far stretches
    leave a its north site and b its south site alone. The two new cuts and their own vias' cuts
    are three at most within reach of each other, so ADJACENTCUTS does not come into it.
    """
    top = y + 1010 + gap
    layout.net("a").wire("Metal2", x, y - 2000, x, y).via("Via2_YY", x, y)
    layout.net("b").wire("Metal2", x, top, x, top + 2000).via("Via2_YY", x, top)
    layout.supply("VDD", "Metal2", (x + 615, y - 1000, x + 1500, top + 1000))
    layout.supply("VDD", "Metal2", (x - 1500, y - 1000, x - 615, top + 1000))
    layout.supply("VSS", "Metal3", (x - 1000, y - 955, x + 1000, y - 655))
    layout.supply("VSS", "Metal3", (x - 1000, top + 655, x + 1000, top + 955))


def test_candidate_against_a_chosen_cut_is_not_offered(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    layout = Layout()
    facing_pair(layout)
    cost = roomy_cost(["a", "b"])
    choice = run(kit, layout, cost)
    assert {(c.via.net, c.direction) for c in choice.survivors} == {("a", "N"), ("b", "S")}
    assert [block.rule for block in choice.edge_rules.values()] == ["Vn.b"]
    assert not choice.rules_of
    assert_left_single(choice, cost, "Vn.b")


def test_candidate_that_breaks_adjacent_cuts_is_not_offered(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    layout = Layout(die=(20000 - 1150, 0, 20000 + 1150, 40000))
    adjacent_case(kit, layout)
    cost = roomy_cost(["na", "nb"])
    choice = run(kit, layout, cost)
    assert not choice.edge_rules and choice.adjacent_rules
    assert_left_single(choice, cost, "Via2 ADJACENTCUTS")


def test_candidate_over_the_shared_antenna_headroom_is_not_offered(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    layout = Layout()
    two_far_vias(layout)
    cost = roomy_cost(["n"])
    choice = run(kit, layout, cost, antenna=FixedHeadroom(1.0, 0.6))
    assert not choice.edge_rules and len(choice.antenna_rules) == 1
    assert_left_single(choice, cost, "antenna headroom")
