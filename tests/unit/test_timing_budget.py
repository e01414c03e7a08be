import math
import random

import pytest

from alruba_fin import timing

PS = 1e-3


def make_view(endpoints, nets=None, period=7.0, corner="slow", name="func-slow"):
    """A view from (pin, setup, hold, paths) tuples, with its totals worked out."""
    ends = [timing.Endpoint(pin, setup, hold, paths) for pin, setup, hold, paths in endpoints]
    setups = [end.setup for end in ends] or [math.inf]
    holds = [end.hold for end in ends] or [math.inf]
    return timing.View(name, name.split("-")[0], corner, period,
                       min(min(setups), 0.0), sum(min(s, 0.0) for s in setups),
                       min(min(holds), 0.0), sum(min(h, 0.0) for h in holds),
                       min(setups), min(holds), 0.1 * period, nets or {}, ends)


def path(data=(), launch=(), capture=()):
    return {"data": list(data), "launch": list(launch), "capture": list(capture)}


def near_zero_view(count=300, low=0.0, high=2 * PS, seed=7):
    generator = random.Random(seed)
    endpoints = []
    for number in range(count):
        slack = generator.uniform(low, high)
        endpoints.append((f"r{number}/D", slack, 0.2,
                          {"setup": path([f"n{number}", "shared_in"], ["clk"], ["clk"])}))
    return make_view(endpoints)


def test_near_zero_endpoints_are_refused_by_their_shares():
    view = near_zero_view()
    budget = timing.Budget([view])
    share = 0.01 * view.period_ns / 300
    accepted = refused = 0
    lost = 0.0
    for number, end in enumerate(view.endpoints):
        if budget.try_charge(f"n{number}", {"func-slow": 0.5 * PS}):
            accepted += 1
            lost += max(0.5 * PS - end.setup, 0.0)
            assert end.setup + share >= 0.5 * PS - 1e-12
        else:
            refused += 1
            assert end.setup + share < 0.5 * PS
    # Not only the worst path: every endpoint whose slack and share cannot
    # carry the half picosecond is refused.
    assert refused > 20
    assert accepted > 200
    assert lost <= 0.01 * view.period_ns
    assert budget.refused == refused


def test_shared_net_is_charged_to_every_endpoint_below_it():
    view = near_zero_view(low=0.3 * PS, high=0.4 * PS)
    budget = timing.Budget([view])
    # each endpoint has its share (0.23 ps) and its slack above the worst (up to 0.1 ps)
    assert budget.try_charge("shared_in", {"func-slow": 0.2 * PS})
    assert not budget.try_charge("shared_in", {"func-slow": 0.2 * PS})


def test_the_worst_setup_endpoint_spends_only_its_share():
    """Slack above the view's worst may be spent, so a loss on the worst endpoint stays within its share.

    The share is split over the endpoints within the share of the worst (w and x), not over the
    hundred in the band: the 98 others may spend down to the worst, which moves neither WNS nor TNS.
    """
    view = make_view([("w/D", 60 * PS, 0.2, {"setup": path(["n"], ["clk_a"], ["clk_w"])}),
                      ("x/D", 80 * PS, 0.2, {"setup": path(["m"], ["clk_a"], ["clk_x"])})] +
                     [(f"r{number}/D", 0.5, 0.2, {"setup": path([f"o{number}"])}) for number in range(98)],
                     period=7.0)
    budget = timing.Budget([view])
    # a faster capture clock costs setup
    share = 0.01 * 7.0 / 2
    assert not budget.try_charge("clk_w", {"func-slow": -1.5 * share})
    assert budget.try_charge("clk_w", {"func-slow": -0.5 * share})
    assert not budget.try_charge("clk_x", {"func-slow": -(20 * PS + 1.5 * share)})
    assert budget.try_charge("clk_x", {"func-slow": -(20 * PS + 0.5 * share)})
    # an endpoint beyond the share of the worst gets no part of it
    assert not budget.try_charge("o0", {"func-slow": 0.5 - 60 * PS + 0.1 * PS})
    assert budget.try_charge("o1", {"func-slow": 0.5 - 60 * PS - 0.1 * PS})


def test_the_share_bounds_the_tns_that_endpoints_under_zero_can_lose():
    """Five endpoints under zero and 200 far above: the five share the whole share between them."""
    failing = [(f"f{number}/D", -10 * PS, 0.2, {"setup": path([f"f{number}"])}) for number in range(5)]
    passing = [(f"p{number}/D", 0.3, 0.2, {"setup": path([f"p{number}"])}) for number in range(200)]
    budget = timing.Budget([make_view(failing + passing)])
    part = 0.01 * 7.0 / 5
    lost = 0.0
    for number in range(5):
        assert not budget.try_charge(f"f{number}", {"slow": 1.01 * part})
        assert budget.try_charge(f"f{number}", {"slow": 0.99 * part})
        lost += 0.99 * part
    assert lost <= 0.01 * 7.0
    # the passing endpoints may spend down to zero only
    assert budget.try_charge("p0", {"slow": 0.3 - 0.1 * PS})
    assert not budget.try_charge("p1", {"slow": 0.3 + 0.1 * PS})


def test_a_view_with_no_endpoint_in_the_band_keeps_a_share_of_the_period():
    """At the fast corner the worst setup slack is far beyond the band, and its endpoint may lose 1% of the period."""
    view = make_view([("w/D", 4.3, 0.2, {"setup": path(["n"], ["clk_a"], ["clk_w"])}),
                      ("x/D", 4.5, 0.2, {"setup": path(["m"], ["clk_a"], ["clk_x"])})],
                     period=7.0, corner="fast", name="func-fast")
    budget = timing.Budget([view])
    assert budget.try_charge("clk_w", {"fast": -0.06})
    assert not budget.try_charge("clk_w", {"fast": -0.02})


def test_refusal_leaves_the_budget_unchanged():
    view = make_view([("a/D", 1 * PS, 0.2, {"setup": path(["x"])}),
                      ("b/D", 0.0, 0.2, {"setup": path(["x", "y"])})], period=1.0)
    budget = timing.Budget([view])
    before = list(budget.views["func-slow"].left)
    assert not budget.try_charge("x", {"func-slow": 0.5})
    assert budget.views["func-slow"].left == before


def test_leaf_clock_net_of_a_hold_limited_flop():
    """A capture clock leaf may not get slower where its flop has no hold slack to spare."""
    paths = {"setup": path(["d"], ["leaf_a", "mid", "root"], ["leaf_b", "mid", "root"]),
             "hold": path(["d"], ["leaf_a", "mid", "root"], ["leaf_b", "mid", "root"])}
    view = make_view([("ff_b/D", 1.2, 4 * PS, paths),
                      ("ff_c/D", 1.0, 0.3, {"hold": path(["e"], ["leaf_a", "mid", "root"],
                                                        ["leaf_c", "mid", "root"])})],
                     corner="fast", name="func-fast")
    budget = timing.Budget([view])
    assert not budget.try_charge("leaf_b", {"fast": 1 * PS})
    assert budget.try_charge("d", {"fast": 3 * PS})
    assert budget.try_charge("root", {"fast": 50 * PS})
    # the 3 ps of slower data gave half of its hold gain back to ff_b, 1.5 ps
    assert budget.try_charge("d", {"fast": -1 * PS})
    assert not budget.try_charge("d", {"fast": -1 * PS})
    assert budget.try_charge("leaf_a", {"fast": 2 * PS})


def test_branch_net_of_the_clock_paths_is_not_common():
    """Launch and capture part on 'mid', so a second cut there can move one sink more than the other.

    On the reduced block a 1.9 ps hold loss came from second cuts on such a net,
    which was charged as common and so free.
    """
    hold = path(["d"], ["leaf_a", "mid", "root"], ["leaf_b", "mid", "root"])
    end = timing.Endpoint("ff_b/D", 1.0, 4 * PS, {"hold": hold})
    assert end.nets("hold") == {"d": "data", "leaf_a": "launch", "leaf_b": "capture",
                                "mid": "branch", "root": "common"}
    view = make_view([("ff_b/D", 1.0, 4 * PS, {"hold": hold}),
                      ("ff_c/D", 1.0, 0.3, {"hold": path(["e"], ["leaf_c", "root"], ["leaf_d", "root"])})],
                     corner="fast", name="func-fast")
    budget = timing.Budget([view])
    # ff_b is the worst hold endpoint: it has nothing to spare, whichever way the branch moves
    assert not budget.try_charge("mid", {"fast": -0.1 * PS})
    assert not budget.try_charge("mid", {"fast": 0.1 * PS})
    assert budget.headroom("mid")["func-fast"] == (0.0, 0.0)
    # root is common to both of ff_b's paths, and the branch of ff_c's, which has slack to spare
    assert budget.try_charge("root", {"fast": -5 * PS})


def test_corner_delays_go_to_every_view_of_that_corner():
    slow = make_view([("a/D", 0.0, 0.2, {"setup": path(["x"])})], period=1.0)
    fast = make_view([("a/D", 0.5, 0.0, {"hold": path(["x"])})], period=1.0, corner="fast", name="func-fast")
    budget = timing.Budget([slow, fast])
    assert budget.delays_by_view({"slow": 1.0, "fast": 2.0}) == {"func-slow": 1.0, "func-fast": 2.0}
    assert not budget.try_charge("x", {"slow": 0.0, "fast": -1 * PS})
    assert budget.try_charge("x", {"slow": 0.001, "fast": 0.001})


def test_near_critical_net_off_every_recorded_path_keeps_its_own_slack():
    view = make_view([("a/D", 1 * PS, 0.5, {"setup": path(["x"])})],
                     nets={"side": [2 * PS, 0.5, 1.0, "u/Y"], "far": [0.9, 0.5, 1.0, "v/Y"]}, period=7.0)
    budget = timing.Budget([view])
    assert not budget.try_charge("side", {"func-slow": 3 * PS})
    assert budget.try_charge("side", {"func-slow": 1 * PS})
    assert budget.try_charge("far", {"func-slow": 0.1})


def test_budget_cost_needs_a_model():
    view = make_view([("a/D", 0.5, 0.5, {"setup": path(["x"])})])
    budget = timing.Budget([view])
    with pytest.raises(timing.StepError):
        budget.cost("x", 1.0)


def test_net_off_the_worst_path_is_charged_beyond_its_lead():
    paths = {"setup": {"data": ["a", "b"], "launch": [], "capture": [], "gap": {"b": 2 * PS}}}
    view = make_view([("r/D", 0.0, 0.2, paths)], period=0.1)
    budget = timing.Budget([view])
    share = 0.01 * 0.1
    assert budget.headroom("b")["func-slow"][0] == pytest.approx(share + 2 * PS)
    assert budget.headroom("a")["func-slow"][0] == pytest.approx(share)
    assert budget.try_charge("b", {"func-slow": 2.5 * PS})
    assert not budget.try_charge("a", {"func-slow": 0.6 * PS})
    assert budget.try_charge("a", {"func-slow": 0.5 * PS})


def test_above_a_positive_floor_each_endpoint_may_spend_half_the_share():
    """With 0.5 ns of setup slack at worst, no endpoint can fail within the guard's 0.07 ns, so the
    worst one gets half of that share rather than a split over the band's 300 endpoints."""
    endpoints = [(f"r{number}/D", 0.5 + number * PS, 0.2, {"setup": path([f"n{number}"], ["clk"], ["clk"])})
                 for number in range(300)]
    budget = timing.Budget([make_view(endpoints)])
    assert budget.try_charge("n0", {"slow": 0.03})
    assert not budget.try_charge("n0", {"slow": 0.01})
    # where the floor is below zero the share is split as before
    endpoints = [(f"r{number}/D", 0.05 + number * PS, 0.2, {"setup": path([f"n{number}"], ["clk"], ["clk"])})
                 for number in range(300)]
    budget = timing.Budget([make_view(endpoints)])
    assert not budget.try_charge("n0", {"slow": 0.03})
