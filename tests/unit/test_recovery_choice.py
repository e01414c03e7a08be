"""Choice of swaps against the planned edits' needs and spares, and the take-back after R1."""

import json

import pytest

from alruba_fin import recovery, timing
from test_timing_budget import PS, make_view, path

VIEW = "func-slow"
PLAIN, METAL = "func-slow-plain", "func-slow-metal"
PAIRS = {VIEW: [PLAIN, METAL]}


# Needs and spares

def ledger(spare, hold_spare=10 * PS):
    """t/D needs 5 ps, and s/D, on a side branch of the same driver, has a setup spare."""
    left = {(VIEW, "setup", "t/D"): -5 * PS, (VIEW, "setup", "s/D"): spare, (VIEW, "hold", "s/D"): hold_spare}
    book = recovery.Ledger(left, PAIRS)
    book.slacks = {PLAIN: {("setup", "t/D"): -0.004, ("setup", "s/D"): 0.030, ("hold", "s/D"): 0.050},
                   METAL: {("setup", "t/D"): -0.005, ("setup", "s/D"): 0.028, ("hold", "s/D"): 0.048}}
    return book


# The swap helps t/D by 3 ps and costs s/D 3 ps, as the lesser slack of the two extractions sees both
HELPS_AND_COSTS = {PLAIN: {("setup", "t/D"): -0.001, ("setup", "s/D"): 0.027},
                   METAL: {("setup", "t/D"): -0.002, ("setup", "s/D"): 0.025}}


def test_swap_that_costs_a_side_endpoint_more_than_its_spare_is_refused():
    book = ledger(spare=2 * PS)
    deltas = book.deltas(HELPS_AND_COSTS)
    assert deltas == {(VIEW, "setup", "t/D"): pytest.approx(3 * PS), (VIEW, "setup", "s/D"): pytest.approx(-3 * PS)}
    assert book.judge(deltas) == (0.0, (VIEW, "setup", "s/D"))


def test_the_same_swap_is_taken_where_the_spare_covers_it():
    book = ledger(spare=4 * PS)
    gain, refused = book.judge(book.deltas(HELPS_AND_COSTS))
    assert refused is None and gain == pytest.approx(3 * PS)


def test_swap_that_costs_hold_beyond_the_spare_is_refused():
    book = ledger(spare=4 * PS, hold_spare=1 * PS)
    changed = {session: dict(items) for session, items in HELPS_AND_COSTS.items()}
    changed[PLAIN][("hold", "s/D")] = 0.047
    changed[METAL][("hold", "s/D")] = 0.046
    assert book.judge(book.deltas(changed)) == (0.0, (VIEW, "hold", "s/D"))


def test_gain_is_counted_up_to_the_need_and_a_target_loss_in_full():
    book = recovery.Ledger({**ledger(spare=4 * PS).left, (VIEW, "setup", "u/D"): -2 * PS}, PAIRS)
    deltas = {(VIEW, "setup", "t/D"): 8 * PS, (VIEW, "setup", "u/D"): -1 * PS}
    gain, refused = book.judge(deltas)
    assert refused is None and gain == pytest.approx(5 * PS - 1 * PS)


def test_change_seen_only_above_the_lesser_extraction_is_no_change():
    book = ledger(spare=4 * PS)
    assert book.deltas({PLAIN: {("setup", "s/D"): 0.029}}) == {}


class Sessions:
    """Answers try and commit as the swap sessions do, from a table of slacks after each swap."""

    def __init__(self, after):
        self.after = after
        self.asked = []

    def ask(self, line):
        self.asked.append(line)
        words = line.split()
        inst = words[2] if words[0] == "try" else words[1]
        return {session: (words[0], json.dumps([[check, pin, value] for (check, pin), value in items.items()]))
                for session, items in self.after[inst].items()}


def swap(inst, nets):
    return recovery.Swap(inst, "sg13g2_nand2_1", "sg13g2_nand2_2", [0, 0], [0, 0], "R0", ["f"], [], 1.0, nets)


@pytest.mark.parametrize("spare, taken", [(2 * PS, []), (4 * PS, ["u"])])
def test_choice_takes_the_swap_only_within_the_spare(spare, taken):
    book = ledger(spare)
    sessions = Sessions({"u": HELPS_AND_COSTS})
    chosen, figures = recovery.choose(sessions, book, [swap("u", ["d"])], 100.0, float("inf"), log=lambda text: None)
    assert [item.inst for item, _ in chosen] == taken
    if taken:
        assert book.left[(VIEW, "setup", "s/D")] == pytest.approx(spare - 3 * PS)
        assert book.targets() == {(VIEW, "setup", "t/D"): pytest.approx(2 * PS)}
        assert sessions.asked[-1] == "commit u sg13g2_nand2_2"
    else:
        assert dict(figures["refused_by_spare"]) == {"setup": 1}
        assert book.left[(VIEW, "setup", "s/D")] == pytest.approx(spare)
        assert not any(line.startswith("commit") for line in sessions.asked)


# Take-back after R1

def fast_view(hold_h, hold_k, setup_s):
    """h/D's worst hold path runs through a, k/D's through z, and s/D's worst setup path through y."""
    return make_view([("h/D", 0.5, hold_h, {"hold": path(["a", "q"], ["clk"], ["clk"])}),
                      ("k/D", 0.5, hold_k, {"hold": path(["z"], ["clk"], ["clk"])}),
                      ("s/D", setup_s, 0.2, {"setup": path(["y"], ["clk"], ["clk"])})],
                     period=1.0, corner="fast", name="func-fast")


R0 = timing.TimingViews({"func-fast": fast_view(10 * PS, 30 * PS, 50 * PS)})

# U1 and U2 share the net n; U3 shares no net with either
SWAPS = [swap("U1", ["a", "n"]), swap("U2", ["n", "y"]), swap("U3", ["w", "z"])]


def test_hold_loss_below_the_floor_takes_back_the_swap_and_every_swap_sharing_a_net():
    r1 = timing.TimingViews({"func-fast": fast_view(6 * PS, 30 * PS, 50 * PS)})
    group, causes = recovery.take_back(SWAPS, R0, r1, {})
    assert group == {"U1", "U2"}
    assert [(cause["check"], cause["endpoint"]) for cause in causes] == [("hold", "h/D")]


def test_hold_loss_above_the_floor_takes_nothing_back():
    """k/D loses 5 ps of hold but keeps 25 ps, far above R0's worst hold slack and the margin."""
    r1 = timing.TimingViews({"func-fast": fast_view(10 * PS, 25 * PS, 50 * PS)})
    assert recovery.take_back(SWAPS, R0, r1, {}) == (set(), [])


@pytest.mark.parametrize("setup_s, back", [(40 * PS, {"U1", "U2"}), (43 * PS, set())])
def test_setup_loss_beyond_the_prediction_and_5_ps_takes_the_group_back(setup_s, back):
    """The sessions predicted 3 ps lost at s/D: losing 10 ps is beyond 3 ps and 5 ps, losing 7 ps is not."""
    r1 = timing.TimingViews({"func-fast": fast_view(10 * PS, 30 * PS, setup_s)})
    group, _ = recovery.take_back(SWAPS, R0, r1, {("func-fast", "setup", "s/D"): -3 * PS})
    assert group == back
