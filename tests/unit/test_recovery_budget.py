"""The endpoint budget once recovery has bought slack, and the planning pass's budget."""

import pytest

from alruba_fin import timing
from alruba_fin.context import StepError
from test_planning_budget import left_of
from test_timing_budget import PS, make_view, path

# A 1 ns period puts the setup share at 10 ps


def view(a_setup, w_hold, name="func-slow"):
    """a/D fails setup, b/D passes with room, and w/D holds the view's worst hold slack."""
    return make_view([("a/D", a_setup, 0.2, {"setup": path(["na"], ["clk"], ["clk"])}),
                      ("b/D", 50 * PS, 0.2, {"setup": path(["nb"], ["clk"], ["clk"])}),
                      ("w/D", 0.3, w_hold, {"hold": path(["nw"], ["clk"], ["clk"])})],
                     period=1.0, name=name)


# R0 has a/D at -20 ps; the swaps bought it 15 ps in R1, and w/D gained 10 ps of hold
R0 = timing.TimingViews({"func-slow": view(-20 * PS, 20 * PS)})
R1 = timing.TimingViews({"func-slow": view(-5 * PS, 30 * PS)})


def test_endpoint_that_failed_in_r0_may_spend_down_to_its_r0_slack():
    budget = timing.Budget(R1, floors=R0)
    assert left_of(budget, "a/D") == pytest.approx(15 * PS)
    assert not budget.try_charge("na", {"func-slow": 15.5 * PS})
    assert budget.try_charge("na", {"func-slow": 15 * PS})


def test_without_floors_the_failing_endpoint_gets_the_share_alone():
    budget = timing.Budget(R1)
    assert left_of(budget, "a/D") == pytest.approx(10 * PS)
    assert not budget.try_charge("na", {"func-slow": 11 * PS})


def test_floors_keep_r0_s_hold_floor_and_leave_a_passing_endpoint_as_it_was():
    with_floors, alone = timing.Budget(R1, floors=R0), timing.Budget(R1)
    assert left_of(with_floors, "w/D", "hold") == pytest.approx(30 * PS - 20 * PS - timing.HOLD_MARGIN_NS)
    assert left_of(alone, "w/D", "hold") == 0.0
    assert left_of(with_floors, "b/D") == pytest.approx(left_of(alone, "b/D")) == pytest.approx(50 * PS)


def test_floors_without_the_view_stop_the_run():
    with pytest.raises(StepError):
        timing.Budget(R1, floors=timing.TimingViews({"scan-slow": view(-20 * PS, 20 * PS, "scan-slow")}))


def test_planning_budget_never_refuses_and_its_entries_go_negative():
    planning = timing.Budget(R0, refuse=False)
    usual = timing.Budget(R0)
    assert not usual.try_charge("na", {"func-slow": 30 * PS})
    assert planning.try_charge("na", {"func-slow": 30 * PS})
    assert planning.refused == 0 and planning.charged == 1
    entries = {(view, check, pin): left for view, check, pin, left in planning.entries()}
    assert entries[("func-slow", "setup", "a/D")] == pytest.approx(left_of(usual, "a/D") - 30 * PS)
    assert entries[("func-slow", "setup", "a/D")] < 0
    assert entries[("func-slow", "setup", "b/D")] == pytest.approx(50 * PS)
