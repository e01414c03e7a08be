"""Second cuts against the endpoint budget on a block that fails setup."""

import math
import types

import pytest

from alruba_fin import timing
from alruba_fin.vias import TimingCost, ViaChoice

from test_vias import NoLimit, X, Y, l_shaped
from test_vias_layouts import Layout, load_test_kit


@pytest.fixture(scope="module")
def kit():
    return load_test_kit()


class LinearModel:
    """Delay change of net a: a weak driver (20 kOhm) into added capacitance, a series resistance into 20 fF."""

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": 20.0 * added_cap_ff / 1000.0 + series_ohm / 1000.0 * 0.020 / 2}


def failing_view(hold_of_a):
    """Sixty endpoints miss setup by up to 0.3 ns; r0/D, the worst, has net a on its data path.
    The others have 0.05 ns of hold slack."""
    endpoints = []
    for number in range(60):
        data = ["a"] if number == 0 else [f"n{number}"]
        paths = {"setup": {"data": data, "launch": ["clk"], "capture": ["clk"]},
                 "hold": {"data": data, "launch": ["clk"], "capture": ["clk"]}}
        hold = hold_of_a if number == 0 else 0.05
        endpoints.append(timing.Endpoint(f"r{number}/D", -0.3 + number * 0.004, hold, paths))
    setups = [end.setup for end in endpoints]
    holds = [end.hold for end in endpoints]
    return timing.View("func-slow", "func", "slow", 5.0, min(setups), sum(setups), min(min(holds), 0.0),
                       sum(min(h, 0.0) for h in holds), min(setups), min(holds), 0.5, {}, endpoints)


def choose(kit, view):
    layout = Layout()
    l_shaped(layout)
    budget = timing.Budget([view], LinearModel())
    cost = TimingCost(budget, {"Metal2": 200, "Metal3": 200}, 1000, timing.CUT_OHM)
    choice = ViaChoice(kit, layout.snapshot(), {"workers": 1}, timing=cost, antenna=NoLimit(), styles=True)
    return choice.run()


def test_second_cut_on_a_failing_setup_path_is_taken(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    view = failing_view(hold_of_a=0.2)
    choice = choose(kit, view)
    report = choice.report()
    assert len(choice.chosen) == 1
    assert report["given_up_for_timing"] == 0


def test_the_same_cut_is_refused_where_it_breaks_the_hold_bar(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    # r0/D now has the view's worst hold slack, so it may lose none of it
    view = failing_view(hold_of_a=0.01)
    choice = choose(kit, view)
    report = choice.report()
    assert not choice.chosen
    assert report["given_up_for_timing"] == 1
    assert report["given_up_for_timing_by"] == {"func-slow hold data": 1}
    (entry,) = report["left_alone"]
    reason = next(reason for reason in entry["reasons"].values() if reason["rule"] == "timing")
    first = reason["refused_by"][0]
    assert (first["check"], first["endpoint"], first["role"]) == ("hold", "r0/D", "data")
    assert first["harm_ns"] > first["left_ns"] == 0


def test_cut_metal_charged_as_wire_would_refuse_it(kit, monkeypatch):
    """The stub's enclosure metal, which the all-metal view sees, overdraws the failing endpoint's share."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    view = failing_view(hold_of_a=0.2)
    choice = choose(kit, view)
    report = choice.report()
    assert not choice.chosen
    assert report["given_up_for_timing_by"] == {"func-slow setup data": 1}
    assert math.isclose(sum(report["given_up_for_timing_by"].values()), report["given_up_for_timing"])


def passing_view(hold_of_a):
    """Setup passes everywhere with 2 ns to spare; r0/D has net a on its data path and the given hold slack."""
    endpoints = []
    for number in range(60):
        data = ["a"] if number == 0 else [f"n{number}"]
        paths = {"setup": {"data": data, "launch": ["clk"], "capture": ["clk"]},
                 "hold": {"data": data, "launch": ["clk"], "capture": ["clk"]}}
        hold = hold_of_a if number == 0 else 0.05
        endpoints.append(timing.Endpoint(f"r{number}/D", 2.0 + number * 0.004, hold, paths))
    setups = [end.setup for end in endpoints]
    holds = [end.hold for end in endpoints]
    return timing.View("func-slow", "func", "slow", 5.0, min(setups), 0.0, min(min(holds), 0.0), 0.0,
                       min(setups), min(holds), 0.5, {}, endpoints)


def test_a_cut_that_only_the_plain_extraction_sees_speed_up_is_charged_to_hold(kit, monkeypatch):
    """With its enclosure metal the cut slows net a, but sign-off's plain extraction sees only the
    lower resistance, which speeds a up on the worst hold endpoint's data path: refused at hold."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    cost = TimingCost(timing.Budget([passing_view(0.01)], LinearModel()), {"Metal2": 200, "Metal3": 200}, 1000,
                      timing.CUT_OHM)
    # the enclosure of a 0.48 um pad off the wire outweighs the halved cut in the all-metal view
    delays = cost.delays(types.SimpleNamespace(stub={"Metal2": 480 * 290, "Metal3": 480 * 200},
                                               via=types.SimpleNamespace(net="a")))["func-slow"]
    assert delays.metal > 0 > delays.plain
    choice = choose(kit, passing_view(0.01))
    report = choice.report()
    if choice.chosen:
        pytest.fail("a cut that speeds the worst hold endpoint's data in the plain extraction was taken")
    assert report["given_up_for_timing_by"] == {"func-slow hold data": 1}


def test_the_same_cut_is_taken_where_hold_has_room(kit, monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    choice = choose(kit, passing_view(0.2))
    assert len(choice.chosen) == 1
