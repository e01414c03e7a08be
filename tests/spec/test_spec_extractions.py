"""Second cuts charged and undone as both extractions see them."""

import types

import pytest

from alruba_fin import timing
from alruba_fin.vias import TimingCost

PS = 1e-3
CUT = -timing.CUT_OHM / 2
VIEW = "func-fast"


@pytest.fixture(autouse=True)
def metal_view(monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)


def worst(launch=(), data=(), capture=()):
    """Path record of one endpoint whose worst path runs through the given nets from the clock source."""
    return {"data": list(data)[::-1], "launch": list(launch)[::-1], "capture": list(capture)[::-1],
            "worst": [[name, "launch"] for name in launch] + [[name, "data"] for name in data]
            + [[name, "capture"] for name in capture]}


def make_view(ends, period=1.0, corner="fast", name=VIEW):
    """A view from (pin, setup, hold, path) tuples, the path serving both checks."""
    endpoints = [timing.Endpoint(pin, setup, hold, {"setup": path, "hold": path})
                 for pin, setup, hold, path in ends]
    setups = [end.setup for end in endpoints]
    holds = [end.hold for end in endpoints]
    return timing.View(name, name.split("-")[0], corner, period,
                       min(min(setups), 0.0), sum(min(value, 0.0) for value in setups),
                       min(min(holds), 0.0), sum(min(value, 0.0) for value in holds),
                       min(setups), min(holds), 0.1 * period, {}, endpoints)


class LinearModel:
    """Fixed delay per femtofarad and per ohm, the same at both corners."""

    def __init__(self, ns_per_ff, ns_per_ohm):
        self.ns_per_ff = ns_per_ff
        self.ns_per_ohm = ns_per_ohm

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        change = added_cap_ff * self.ns_per_ff + series_ohm * self.ns_per_ohm
        return {"slow": change, "fast": change}


# Endpoint e is the one under test and f sets the view's worst slacks
E_PATH = worst(["clk", "leaf_a"], ["q", "d"], ["clk", "leaf_b"])
F_PATH = worst(["clk", "leaf_c"], ["r", "s"], ["clk", "leaf_d"])
ROLE_NETS = [("data", "d"), ("launch", "leaf_a")]


def two_endpoints(e_setup, e_hold, f_setup, f_hold):
    return make_view([("ff_e/D", e_setup, e_hold, E_PATH), ("ff_f/D", f_setup, f_hold, F_PATH)])


def refused_by(budget, net, delays):
    return {(row["check"], row["endpoint"], row["role"]) for row in budget.refusals(net, delays)}


# A cut whose enclosure metal slows a data or launch net

@pytest.mark.parametrize("role, net", ROLE_NETS)
def test_slowing_cut_is_refused_at_hold_where_the_endpoint_has_no_allowance(role, net):
    """A cut slowed by its metal still speeds the net in the plain extraction, so it is charged to hold."""
    # ff_e has the view's worst hold slack, so it may lose none, and 310 ps of setup room
    budget = timing.Budget([two_endpoints(0.5, 0.010, 0.2, 0.050)], LinearModel(1.0 * PS, 0.4 * PS))
    delays = budget.cost_both(net, metal_cap_ff=10.0, series_ohm=CUT)
    both = delays[VIEW]
    assert both.plain == pytest.approx(-4 * PS)
    assert both.metal == pytest.approx(6 * PS)

    # The all-metal extraction alone would let it through
    assert budget.fits(net, {VIEW: both.metal})
    assert not budget.fits(net, {VIEW: both.plain})

    before = budget.headroom(net)
    assert not budget.fits(net, delays)
    assert not budget.try_charge(net, delays)
    assert budget.headroom(net) == before
    assert ("hold", "ff_e/D", role) in refused_by(budget, net, delays)


@pytest.mark.parametrize("role, net", ROLE_NETS)
def test_slowing_cut_is_taken_where_the_endpoint_has_hold_room(role, net):
    """With 40 ps of hold room the cut fits, and each check is charged its larger harm."""
    budget = timing.Budget([two_endpoints(0.5, 0.050, 0.2, 0.010)], LinearModel(1.0 * PS, 0.4 * PS))
    delays = budget.cost_both(net, metal_cap_ff=10.0, series_ohm=CUT)
    slower, faster = budget.headroom(net)[VIEW]
    assert slower == pytest.approx(0.310)
    # 40 ps of room less the 0.5 ps hold margin
    assert faster == pytest.approx(0.0395)
    assert budget.fits(net, delays)
    assert budget.try_charge(net, delays)

    # Setup pays the metal's 6 ps, hold the plain extraction's 4 ps
    slower_after, faster_after = budget.headroom(net)[VIEW]
    assert slower_after == pytest.approx(slower - 6 * PS)
    assert faster_after == pytest.approx(faster - 4 * PS)


@pytest.mark.parametrize("role, net", ROLE_NETS)
def test_via_choice_cost_charges_a_slowing_stub_to_hold(role, net):
    """The via step's timing cost refuses a stub that slows the net only where hold has no room."""
    stub = types.SimpleNamespace(stub={"Metal2": 2_000_000}, via=types.SimpleNamespace(net=net))
    model = LinearModel(5.0 * PS, 0.4 * PS)
    tight = TimingCost(timing.Budget([two_endpoints(0.5, 0.010, 0.2, 0.050)], model),
                       {"Metal2": 200, "Metal3": 200}, 1000, timing.CUT_OHM)
    both = tight.delays(stub)[VIEW]
    assert both.metal > 0 > both.plain
    assert not tight.fits(stub)
    assert ("hold", "ff_e/D", role) in {(row["check"], row["endpoint"], row["role"])
                                        for row in tight.detail(stub)["refused_by"]}

    budget = timing.Budget([two_endpoints(0.5, 0.050, 0.2, 0.010)], model)
    roomy = TimingCost(budget, {"Metal2": 200, "Metal3": 200}, 1000, timing.CUT_OHM)
    assert roomy.fits(stub)
    roomy.charge(stub)
    assert budget.headroom(net)[VIEW] == pytest.approx((0.310 - both.metal, 0.0395 + both.plain))


# A cut on a capture clock net

CAPTURE_MODEL = LinearModel(1.0 * PS, 2.0 * PS)


def test_capture_cut_slowed_by_its_metal_is_charged_to_setup_by_the_plain_extraction():
    """The plain extraction sees the capture clock 20 ps earlier, beyond ff_e's 10 ps setup share."""
    # ff_e alone lies in the 100 ps band, with the view's worst setup slack, and has 190 ps of hold room
    budget = timing.Budget([two_endpoints(0.050, 0.200, 0.500, 0.010)], CAPTURE_MODEL)
    delays = budget.cost_both("leaf_b", metal_cap_ff=30.0, series_ohm=CUT)
    both = delays[VIEW]
    assert both.plain == pytest.approx(-20 * PS)
    assert both.metal == pytest.approx(10 * PS)

    # Slower capture helps setup, so the all-metal extraction alone would let it through
    assert budget.fits("leaf_b", {VIEW: both.metal})
    assert not budget.fits("leaf_b", delays)
    assert not budget.try_charge("leaf_b", delays)
    assert ("setup", "ff_e/D", "capture") in refused_by(budget, "leaf_b", delays)


def test_capture_cut_slowed_by_its_metal_is_charged_to_hold_by_the_metal_extraction():
    """The all-metal extraction sees the capture clock 10 ps later, and ff_e may lose no hold."""
    budget = timing.Budget([two_endpoints(0.500, 0.010, 0.200, 0.050)], CAPTURE_MODEL)
    delays = budget.cost_both("leaf_b", metal_cap_ff=30.0, series_ohm=CUT)

    # Earlier capture helps hold, so the plain extraction alone would let it through
    assert budget.fits("leaf_b", {VIEW: delays[VIEW].plain})
    assert not budget.fits("leaf_b", delays)
    assert ("hold", "ff_e/D", "capture") in refused_by(budget, "leaf_b", delays)


def test_capture_cut_with_room_pays_the_plain_harm_to_setup_and_the_metal_harm_to_hold():
    """Setup loses the 20 ps that the plain extraction sees, hold the 10 ps of the all-metal one."""
    budget = timing.Budget([two_endpoints(0.500, 0.200, 0.200, 0.010)], CAPTURE_MODEL)
    delays = budget.cost_both("leaf_b", metal_cap_ff=30.0, series_ohm=CUT)
    slower, faster = budget.headroom("leaf_b")[VIEW]
    assert slower == pytest.approx(0.1895)
    assert faster == pytest.approx(0.310)
    assert budget.try_charge("leaf_b", delays)
    slower_after, faster_after = budget.headroom("leaf_b")[VIEW]
    assert slower_after == pytest.approx(slower - 10 * PS)
    assert faster_after == pytest.approx(faster - 20 * PS)


# Fill, which only the all-metal extraction sees

FILL_MODEL = LinearModel(1.0 * PS, 0.0)


def test_fill_is_seen_by_the_all_metal_extraction_only():
    """Fill adds no series resistance and the plain extraction does not read it."""
    budget = timing.Budget([two_endpoints(0.5, 0.010, 0.2, 0.050)], FILL_MODEL)
    both = budget.cost_both("d", metal_cap_ff=15.0)[VIEW]
    assert both.plain == 0.0
    assert both.metal == pytest.approx(15 * PS)


@pytest.mark.parametrize("ends, net, fits", [
    ((0.5, 0.010, 0.2, 0.050), "d", True),        # slower data helps the worst hold endpoint
    ((0.5, 0.010, 0.2, 0.050), "leaf_b", False),  # slower capture costs it hold
    ((0.050, 0.2, 0.5, 0.010), "d", False),       # 15 ps of slower data overdraws a 10 ps setup share
    ((0.5, 0.050, 0.2, 0.010), "leaf_b", True),
])
def test_fill_is_charged_as_its_metal_alone(ends, net, fits, monkeypatch):
    """Fill costs in both extractions what its added capacitance costs alone.

    The credit for a made edit's gain is left out here: the plain extraction sees no gain from fill,
    so the two forms differ there by design.
    """
    monkeypatch.setattr(timing, "CREDIT_PART", 0.0)
    old = timing.Budget([two_endpoints(*ends)], FILL_MODEL)
    new = timing.Budget([two_endpoints(*ends)], FILL_MODEL)
    single = old.cost(net, added_cap_ff=15.0)
    both = new.cost_both(net, metal_cap_ff=15.0)
    assert old.fits(net, single) is fits
    assert new.fits(net, both) is fits
    assert old.try_charge(net, single) is new.try_charge(net, both) is fits
    for view, (slower, faster) in old.headroom(net).items():
        assert new.headroom(net)[view] == pytest.approx((slower, faster))


# The guard's worst-path round on a stub that its metal slows

PATH = worst(["clk", "leaf_a"], ["q", "d", "e"], ["clk", "leaf_b"])
ROUND_MODEL = LinearModel(1.0 * PS, 0.1 * PS)
SLOWING_STUB = timing.Edit("stub", 0, None, {"d": 3.0}, {"d": CUT})     # +3 ps metal, -1 ps cut
SPEEDING_STUB = timing.Edit("stub", 1, None, {"e": 0.5}, {"e": CUT})    # +0.5 ps metal, -1 ps cut
DATA_CUT = timing.Edit("cut", 2, None, {}, {"q": CUT})


def one_endpoint(setup, hold, corner):
    name = f"func-{corner}"
    return timing.TimingViews({name: make_view([("ff_e/D", setup, hold, PATH)], corner=corner, name=name)})


def path_round(check, plain_r0, metal_r0, plain_now, metal_now, edits):
    """Plan the worst-path round for ff_e, whose slack of the check is given in each extraction (ps)."""
    corner = "fast" if check == "hold" else "slow"

    def views(slack):
        if check == "hold":
            return one_endpoint(0.300, slack * PS, corner)
        return one_endpoint(slack * PS, 0.200, corner)

    baselines = {"extracted": views(plain_r0), timing.ALL_METAL: views(metal_r0)}
    variants = {"extracted": views(plain_now), timing.ALL_METAL: views(metal_now)}
    baseline = timing.merge_views(baselines.values())
    current = timing.merge_views(variants.values())
    misses = timing.view_misses(baseline, current)
    assert [miss.check for miss in misses] == [check]
    undo, record = timing.plan_path_undo(misses, baseline, current, edits, ROUND_MODEL, variants, baselines)
    return {edit.key for edit in undo}, record


@pytest.mark.parametrize("plain_r0, metal_r0, plain_now, metal_now", [
    (4.0, 5.0, 1.0, 5.0),
    (10.0, 3.0, 3.0, 1.0),  # the plain extraction ends better off but lost 7 ps against 2
])
def test_hold_stub_comes_off_where_the_plain_extraction_lost_more(plain_r0, metal_r0, plain_now, metal_now):
    """In the plain extraction the stub is a cut that sped the data, so it comes off for hold."""
    undone, record = path_round("hold", plain_r0, metal_r0, plain_now, metal_now, [SLOWING_STUB, DATA_CUT])
    assert undone == {(0, None), (2, None)}
    rows = {row["record"]: (row["check"], row["role"]) for row in record["undone_edits"]}
    assert rows[0] == ("hold", "data")


@pytest.mark.parametrize("plain_r0, metal_r0, plain_now, metal_now", [
    (4.0, 6.0, 3.0, 1.0),
    (2.0, 8.0, 1.0, 3.0),  # the plain extraction ends worse off but lost 1 ps against 5
])
def test_hold_stub_stays_where_the_all_metal_copy_lost_more(plain_r0, metal_r0, plain_now, metal_now):
    """In the all-metal copy the model says the stub slowed the data, so taking it off would cost hold."""
    undone, record = path_round("hold", plain_r0, metal_r0, plain_now, metal_now, [SLOWING_STUB, DATA_CUT])
    assert undone == {(2, None)}
    assert any(row["kind"] == "stub" and row["role"] == "data" for row in record["left_in_place"])


def test_setup_stub_that_slowed_the_data_comes_off_where_the_all_metal_copy_lost_more():
    """The all-metal copy lost 34 ps of setup and the model says the stub slowed the data: it comes off."""
    edits = [SLOWING_STUB, SPEEDING_STUB, DATA_CUT]
    undone, record = path_round("setup", 5.0, 4.0, 3.0, -30.0, edits)
    assert undone == {(0, None)}
    rows = {row["record"]: (row["check"], row["role"]) for row in record["undone_edits"]}
    assert rows == {0: ("setup", "data")}
