"""Timing views, endpoint budget shares and the guard's undo choice."""

import math

import pytest

from views import LinearModel, endpoint, view, write_views

PERIOD = 7.0
BAR = (0.02 - 0.1 * 0.02) * PERIOD  # the guard's target: the 2% bar less its margin of a tenth
CORNERS = ["slow", "fast"]
MODES = ["func", "pixout"]


@pytest.fixture(scope="module")
def timing():
    import alruba_fin.timing as module
    return module


def four_views(nets, endpoints_of):
    """Both modes at both corners; endpoints_of(mode, corner) gives that view's endpoints."""
    return [view(mode, corner, PERIOD, nets, endpoints_of(mode, corner))
            for mode in MODES for corner in CORNERS]


def load(timing, folder, views):
    return timing.TimingViews.load(write_views(folder, views))


def tns(slacks):
    return sum(min(value, 0.0) for value in slacks)


def check_setup_bar(before, after):
    """Setup WNS and TNS after edits within 1% of the period of their reference."""
    assert min(after) >= min(before) - BAR - 1e-9, \
        f"WNS {min(after) * 1000:.1f} ps is past {(min(before) - BAR) * 1000:.1f} ps"
    assert tns(after) >= tns(before) - BAR - 1e-9, \
        f"TNS {tns(after) * 1000:.1f} ps is past {(tns(before) - BAR) * 1000:.1f} ps"


def test_setup_bar_check_fails_on_a_miss():
    with pytest.raises(AssertionError):
        check_setup_bar([0.0] * 300, [-0.0005] * 300)
    with pytest.raises(AssertionError):
        check_setup_bar([0.1], [0.1 - BAR - 0.001])


# View files
def test_views_load_and_find_setup_critical_nets(timing, workdir):
    nets = {"crit": [0.3, 0.2, 4.0, "U1/Y"], "easy": [3.0, 0.2, 4.0, "U2/Y"],
            "clk": [0.3, 0.05, 20.0, "CKBUF/X"]}
    views = load(timing, workdir / "r0", four_views(nets, lambda mode, corner: [
        endpoint("R1/D", 0.3, 0.2, data=["crit"], launch=["clk"], capture=["clk"])]))
    assert sorted(view.name for view in views) == sorted(
        f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
    assert {"crit", "clk"} <= set(views.setup_critical())
    assert "easy" not in views.setup_critical()


def test_view_without_a_required_key_is_refused(timing, workdir):
    broken = view("func", "slow", PERIOD, {}, [])
    del broken["setup_tns_ns"]
    with pytest.raises(Exception):
        timing.TimingViews.load(write_views(workdir / "broken", [broken]))


def test_empty_timing_folder_is_refused(timing, workdir):
    (workdir / "none").mkdir()
    with pytest.raises(Exception):
        timing.TimingViews.load(workdir / "none")


# Timing as a cost, not a ban (L-shaped Via2 finding)
def test_setup_critical_net_still_takes_a_cheap_second_cut(timing, workdir):
    nets = {"crit": [0.3, 0.2, 4.0, "U1/Y"], "hold": [2.0, 0.05, 3.0, "U2/Y"],
            "clk": [0.3, 0.05, 20.0, "CKBUF/X"]}
    views = load(timing, workdir / "r0", four_views(nets, lambda mode, corner: [
        endpoint("R1/D", 0.3, 0.2, data=["crit"], launch=["clk"], capture=["clk"]),
        endpoint("R2/D", 2.0, 0.05, data=["hold"], launch=["clk"], capture=["clk"])]))
    assert "crit" in views.setup_critical()
    budget = timing.Budget(views, LinearModel(CORNERS, 0.001))

    # A stub of about 0.1 fF costs a picosecond or less on a net with 300 ps of slack
    assert budget.try_charge("crit", {"slow": 0.001, "fast": 0.001})

    # A second cut that speeds the net up is taken where hold has room (the worst hold path is R2)
    assert budget.try_charge("crit", {"slow": -0.0005, "fast": -0.0005})

    # A cost that would move the worst endpoint past the guard's bar is refused
    assert not budget.try_charge("crit", {"slow": 0.2, "fast": 0.2})


# Leaf clock net of a hold-limited flop
def clock_leaf_views(hold_now, data_delay):
    nets_before = {"clk_leaf2": [1.0, 0.004, 5.0, "CKB2/X"], "d2": [3.0, 0.004, 3.0, "U9/Y"],
                   "other": [2.0, 0.4, 2.0, "U3/Y"]}
    nets_after = {"clk_leaf2": [1.0, hold_now, 6.2, "CKB2/X"], "d2": [3.0, hold_now, 3.2, "U9/Y"],
                  "other": [2.0, 0.4, 2.0, "U3/Y"]}

    def ends(hold):
        def of(mode, corner):
            # Only the fast corner is hold-limited
            value = hold if corner == "fast" else 0.3
            return [endpoint("FF2/D", 3.0, value, data=["d2"], launch=["clk_root", "clk_leaf1"],
                             capture=["clk_root", "clk_leaf2"]),
                    endpoint("FF3/D", 2.0, 0.4, data=["other"], launch=["clk_root", "clk_leaf1"],
                             capture=["clk_root", "clk_leaf1"])]
        return of

    return four_views(nets_before, ends(0.004)), four_views(nets_after, ends(hold_now))


def test_hold_miss_on_a_leaf_clock_net_undoes_the_clock_branch(timing, workdir):
    """Fill next to the capture clock's leaf net makes FF2 miss hold: that fill goes first.

    The fill next to FF2's data net helps hold and must stay, and so must a
    second cut on the clock leaf, which makes the capture clock earlier.
    """
    model = LinearModel(CORNERS, 0.005)
    edits = [
        timing.Edit("fill", 0, 0, {"clk_leaf2": 1.0}, {}),
        timing.Edit("fill", 1, 0, {"d2": 0.2}, {}),
        timing.Edit("fill", 1, 1, {"clk_leaf2": 0.2}, {}),
        timing.Edit("cut", 2, None, {}, {"clk_leaf2": -10.0}),
        timing.Edit("stub", 3, None, {"other": 0.5}, {}),
    ]
    # Capture clock 6 ps later, data 1 ps later: hold goes from +4 ps to -1 ps
    hold_now = 0.004 - 0.006 + 0.001
    before, after = clock_leaf_views(hold_now, 0.001)
    baseline = load(timing, workdir / "r0", before)
    current = load(timing, workdir / "round1", after)

    misses = timing.view_misses(baseline, current)
    assert {(miss.view, miss.check) for miss in misses} == {
        (f"{mode}_fast", "hold") for mode in MODES}

    undo, _ = timing.plan_undo(misses, baseline, current, edits, model)
    undone = {edit.key for edit in undo}
    assert (0, 0) in undone, "the fill on the capture clock branch must be undone"
    assert (1, 0) not in undone, "fill next to the data path must never be stripped on a hold miss"
    assert (2, None) not in undone, "a second cut that makes the capture clock earlier must stay"

    # Hold no worse than R0 after the undo, by the same linear model
    capture = sum(0.005 * edit.caps.get("clk_leaf2", 0.0) for edit in edits if edit.key not in undone)
    data = sum(0.005 * edit.caps.get("d2", 0.0) for edit in edits if edit.key not in undone)
    assert 0.004 - capture + data >= 0.004 - 1e-6


# Many endpoints near zero slack
ENDPOINTS = 300
TILES = 5
TILE_NS = 0.0005


def near_zero_slack(index):
    return 0.002 * index / (ENDPOINTS - 1)


def near_zero_views(loss_per_endpoint):
    nets = {}
    for index in range(ENDPOINTS):
        lost = loss_per_endpoint(index)
        nets[f"n{index}"] = [near_zero_slack(index) - lost, 0.5, 2.0 + lost / 0.001, f"U{index}/Y"]

    def ends(mode, corner):
        return [endpoint(f"R{index}/D", near_zero_slack(index) - loss_per_endpoint(index), 0.5,
                         data=[f"n{index}"], launch=["clk"], capture=["clk"])
                for index in range(ENDPOINTS)]

    return four_views(nets, ends)


def test_budget_shares_hold_tns_with_many_near_zero_endpoints(timing, workdir):
    baseline = load(timing, workdir / "r0", near_zero_views(lambda index: 0.0))
    budget = timing.Budget(baseline, LinearModel(CORNERS, 0.005))
    accepted = [0] * ENDPOINTS
    for tile in range(TILES):
        for index in range(ENDPOINTS):
            if budget.try_charge(f"n{index}", {"slow": TILE_NS, "fast": TILE_NS}):
                accepted[index] += 1
    before = [near_zero_slack(index) for index in range(ENDPOINTS)]
    after = [before[index] - TILE_NS * accepted[index] for index in range(ENDPOINTS)]
    check_setup_bar(before, after)
    assert sum(1 for count in accepted if count) >= ENDPOINTS // 2, \
        "the budget refuses edits that fit within the endpoints' own slack"


def test_guard_undo_restores_tns_over_many_near_zero_endpoints(timing, workdir):
    model = LinearModel(CORNERS, 0.005)
    baseline = load(timing, workdir / "r0", near_zero_views(lambda index: 0.0))
    current = load(timing, workdir / "round1",
                   near_zero_views(lambda index: TILES * TILE_NS))
    edits = [timing.Edit("fill", 0, index * TILES + tile, {f"n{index}": TILE_NS / 0.005}, {})
             for index in range(ENDPOINTS) for tile in range(TILES)]

    misses = timing.view_misses(baseline, current)
    assert misses, "a TNS loss of several hundred picoseconds must be a miss"
    undo, _ = timing.plan_undo(misses, baseline, current, edits, model)
    undone = {}
    for edit in undo:
        (net,) = edit.caps
        undone[net] = undone.get(net, 0) + 1

    before = [near_zero_slack(index) for index in range(ENDPOINTS)]
    after = [before[index] - TILE_NS * (TILES - undone.get(f"n{index}", 0))
             for index in range(ENDPOINTS)]
    check_setup_bar(before, after)
    assert len(undone) > 10, "the undo must reach beyond the few worst paths"
    assert len(undo) < len(edits), "the undo must not strip every tile"
    assert not math.isnan(tns(after))
