"""Credit for a made edit's gain, the split of the setup share, and tight fill keep-outs."""

import pathlib
import sys
import types

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import fill, timing  # noqa: E402
from test_clock_pin_charge import leaf_view, left  # noqa: E402
from test_planning_budget import KIT, StepModel, comb, left_of  # noqa: E402
from test_timing_budget import PS, make_view, path  # noqa: E402

# A 1 ns period puts the band at 100 ps and the setup share at 10 ps
PERIOD = 1.0
SHARE = 0.01 * PERIOD
GAIN = 4 * PS


def both(delay):
    return timing.Extractions(delay, delay)


def fast(delay):
    return {"func-fast": delay}


# Credit for a made edit's gain

def hold_view():
    """w/D holds the fast view's worst hold slack, so it has no hold allowance of its own.

    Slower data helps hold. help and cut lie on its worst hold path, side on
    another listed path that leads the worst by 3 ps. h/D has 4.5 ps of hold
    to spend.
    """
    worst = {"data": ["help", "cut", "side"], "launch": ["clk_a"], "capture": ["clk_w"], "gap": {"side": 3 * PS}}
    return make_view([("w/D", 1.0, 20 * PS, {"hold": worst}),
                      ("h/D", 1.0, 25 * PS, {"hold": path(["h_data"], ["clk_a"], ["clk_h"])}),
                      ("r/D", 1.0, 0.3, {"hold": path(["other"], ["clk_a"], ["clk_r"])})],
                     period=PERIOD, corner="fast", name="func-fast")


def hold_budget():
    budget = timing.Budget([hold_view()])
    assert left_of(budget, "w/D", "hold", "func-fast") == 0.0
    return budget


def test_a_cut_that_harms_the_worst_hold_endpoint_is_refused():
    budget = hold_budget()
    assert not budget.try_charge("cut", fast(both(-0.1 * PS)))
    assert left_of(budget, "w/D", "hold", "func-fast") == 0.0


def test_a_made_edit_that_helps_the_worst_path_gives_back_half_its_gain():
    budget = hold_budget()
    assert budget.try_charge("help", fast(both(GAIN)))
    assert left_of(budget, "w/D", "hold", "func-fast") == pytest.approx(GAIN / 2)
    assert not budget.try_charge("cut", fast(both(-1.01 * GAIN / 2)))
    assert budget.try_charge("cut", fast(both(-0.99 * GAIN / 2)))

    # The credit is spent
    assert not budget.try_charge("cut", fast(both(-0.1 * PS)))


@pytest.mark.parametrize("plain, metal", [(GAIN, GAIN / 4), (GAIN / 4, GAIN)])
def test_the_credit_is_half_the_smaller_gain_of_the_two_extractions(plain, metal):
    budget = hold_budget()
    assert budget.try_charge("help", fast(timing.Extractions(plain, metal)))
    assert left_of(budget, "w/D", "hold", "func-fast") == pytest.approx(GAIN / 8)
    assert not budget.try_charge("cut", fast(both(-1.01 * GAIN / 8)))
    assert budget.try_charge("cut", fast(both(-0.99 * GAIN / 8)))


@pytest.mark.parametrize("plain, metal", [(GAIN, 0.0), (0.0, GAIN)])
def test_a_gain_seen_in_one_extraction_only_gives_nothing(plain, metal):
    budget = hold_budget()
    assert budget.try_charge("help", fast(timing.Extractions(plain, metal)))
    assert left_of(budget, "w/D", "hold", "func-fast") == 0.0
    assert not budget.try_charge("cut", fast(both(-0.1 * PS)))


def test_a_gain_in_one_extraction_and_a_harm_in_the_other_is_charged_the_harm():
    budget = hold_budget()
    before = left_of(budget, "h/D", "hold", "func-fast")
    assert before == pytest.approx(4.5 * PS)
    assert budget.try_charge("h_data", fast(timing.Extractions(GAIN, -1 * PS)))
    assert left_of(budget, "h/D", "hold", "func-fast") == pytest.approx(before - 1 * PS)


def test_a_gain_on_a_path_other_than_the_worst_gives_nothing():
    budget = hold_budget()
    assert budget.try_charge("side", fast(both(GAIN)))
    assert left_of(budget, "w/D", "hold", "func-fast") == 0.0
    assert not budget.try_charge("cut", fast(both(-0.1 * PS)))


def test_a_refused_edit_gives_nothing_back():
    """help would help w/D's hold, but in the slow view it slows the setup path of v/D, which fails
    and has only the 10 ps share to spend."""
    slow = make_view([("v/D", -5 * PS, 0.2, {"setup": path(["help"], ["clk_a"], ["clk_v"])})],
                     period=PERIOD, name="func-slow")
    budget = timing.Budget([hold_view(), slow])
    assert not budget.try_charge("help", {"func-fast": both(GAIN), "func-slow": both(20 * PS)})
    assert budget.refused == 1
    assert left_of(budget, "w/D", "hold", "func-fast") == 0.0
    assert left_of(budget, "v/D", "setup", "func-slow") == pytest.approx(SHARE)
    assert not budget.try_charge("cut", fast(both(-0.1 * PS)))


@pytest.mark.parametrize("metal_capture, credit", [(-3 * PS, 1 * PS), (-2 * PS, 0.5 * PS)])
def test_a_clock_cut_that_moves_the_capture_pin_earlier_credits_the_hold_check(metal_capture, credit):
    """ff0/D has the view's worst hold slack. A cut on clk_root moves its capture buffer 3 ps earlier
    and the launch buffer 1 ps earlier in the plain extraction, a 2 ps gain for hold. The all-metal
    copy moves the capture buffer 3 ps or 2 ps, and the credit is half the smaller gain."""
    budget = timing.Budget([leaf_view(0.0)])
    assert left(budget, "func-fast", "hold", "ff0/D") == 0.0
    leaf_cut = timing.PinDelays({("ff0", "CLK"): 0.99 * credit}, 0.0)
    assert not budget.try_charge("clk_leaf", fast(both(leaf_cut)))

    plain = timing.PinDelays({("u_leaf", "A"): -3 * PS, ("u_other", "A"): -1 * PS}, 0.0)
    metal = timing.PinDelays({("u_leaf", "A"): metal_capture, ("u_other", "A"): -1 * PS}, 0.0)
    assert budget.try_charge("clk_root", fast(timing.Extractions(plain, metal)))
    assert left(budget, "func-fast", "hold", "ff0/D") == pytest.approx(credit)

    # A later capture pin costs hold, now within the credit
    beyond = timing.PinDelays({("ff0", "CLK"): 1.01 * credit}, 0.0)
    assert not budget.try_charge("clk_leaf", fast(both(beyond)))
    assert budget.try_charge("clk_leaf", fast(both(leaf_cut)))


# Split of the setup share

def setup_view(slacks):
    return make_view([(f"{name}/D", slack, 0.2, {"setup": path([f"n{name}"])}) for name, slack in slacks.items()],
                     period=PERIOD)


def assert_parts(budget, slacks, base, near):
    """Each endpoint may spend its slack above the base, and those within the share of the base
    a third of the share as well."""
    for name, slack in slacks.items():
        part = SHARE / 3 if name in near else 0.0
        assert left_of(budget, f"{name}/D") == pytest.approx(max(slack - base, 0.0) + part, abs=1e-9), name


def test_with_the_worst_under_zero_the_share_is_split_over_the_endpoints_near_zero():
    """The base is zero. f1 fails, f2 and f3 lie within the share of zero, p1 and p2 further up."""
    slacks = {"f1": -5 * PS, "f2": 3 * PS, "f3": 9.9 * PS, "p1": 10.1 * PS, "p2": 50 * PS}
    budget = timing.Budget([setup_view(slacks)])
    assert_parts(budget, slacks, 0.0, {"f1", "f2", "f3"})

    # The failing endpoint gets its part of the share alone
    assert not budget.try_charge("nf1", {"slow": 1.01 * SHARE / 3})
    assert budget.try_charge("nf1", {"slow": 0.99 * SHARE / 3})

    # One further up spends exactly down to zero
    assert not budget.try_charge("np1", {"slow": slacks["p1"] + 0.01 * PS})
    assert budget.try_charge("np1", {"slow": slacks["p1"]})
    assert not budget.try_charge("np2", {"slow": slacks["p2"] + 0.01 * PS})
    assert budget.try_charge("np2", {"slow": slacks["p2"]})


def test_with_a_positive_worst_in_the_band_the_share_is_split_over_the_endpoints_near_it():
    """The base is w/D's 4 ps. x and y lie within the share of it, z 10.5 ps above it."""
    base = 4 * PS
    slacks = {"w": base, "x": 8 * PS, "y": 13.9 * PS, "z": 14.5 * PS, "far": 60 * PS}
    budget = timing.Budget([setup_view(slacks)])
    assert_parts(budget, slacks, base, {"w", "x", "y"})

    assert not budget.try_charge("nw", {"slow": 1.01 * SHARE / 3})
    assert budget.try_charge("nw", {"slow": 0.99 * SHARE / 3})
    assert not budget.try_charge("nx", {"slow": slacks["x"] - base + 1.01 * SHARE / 3})
    assert budget.try_charge("nx", {"slow": slacks["x"] - base + 0.99 * SHARE / 3})

    # z gets no part: it spends down to the worst, which moves neither WNS nor TNS
    assert not budget.try_charge("nz", {"slow": slacks["z"] - base + 0.01 * PS})
    assert budget.try_charge("nz", {"slow": slacks["z"] - base})


# Tight keep-outs

def tight_views():
    """In the functional view (10 ps share) u/D and f/D lie under the share, at/D on it and up/D above.
    s/D lies under the share of the scan view alone, whose 2 ns period gives it 20 ps."""
    under = {"data": ["u_in", "u_mid", "u_alt"], "launch": ["clk_u_launch", "clk_root"],
             "capture": ["clk_u_capture", "clk_root"], "gap": {"u_alt": 2 * PS}}
    func = make_view([("u/D", 4 * PS, 0.2, {"setup": under, "hold": path(["u_hold"], ["clk_root"], ["clk_root"])}),
                      ("f/D", -3 * PS, 0.2, {"setup": path(["f_in", "gated_clk"], ["clk_f"], ["clk_f"])}),
                      ("at/D", SHARE, 0.2, {"setup": path(["at_in"], ["clk_root"], ["clk_root"])}),
                      ("up/D", 50 * PS, 0.2, {"setup": path(["up_in", "u_mid"], ["clk_root"], ["clk_root"])}),
                      ("s/D", 0.5, 0.2, {"setup": path(["s_in"], ["clk_s"], ["clk_s"])})],
                     nets={"lone": [2 * PS, 0.2, 1.0, "ul/Y"]}, period=PERIOD, name="func-slow")
    scan = make_view([("s/D", 15 * PS, 0.2, {"setup": path(["s_in"], ["clk_s"], ["clk_s"])}),
                      ("up/D", 50 * PS, 0.2, {"setup": path(["up_in"], ["clk_root"], ["clk_root"])})],
                     period=2.0, name="scan-slow")
    return timing.TimingViews({"func-slow": func, "scan-slow": scan})


def test_tight_nets_are_the_data_nets_of_endpoints_under_the_share_in_some_view():
    found = fill.tight_nets(tight_views(), {"gated_clk"})
    # u_alt lies on a listed path of u/D other than its worst, which counts as well
    assert found == {"u_in", "u_mid", "u_alt", "f_in", "s_in"}

    # Without the clock list a clock net on a data path is kept as data
    assert "gated_clk" in fill.tight_nets(tight_views())


@pytest.mark.parametrize("stand_in", [None, "reference", list(tight_views()), tight_views().views,
                                      types.SimpleNamespace(views=tight_views().views,
                                                            setup_critical=lambda: {"u_in"})])
def test_a_reference_that_is_not_timing_views_gives_no_tight_nets(stand_in):
    assert fill.tight_nets(stand_in) == set()


class NarrowingModel(StepModel):
    """Fill in c's keep-out costs it 100 ps, more than its 45 ps above the worst."""

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": 0.1 if added_cap_ff > 0 else 0.0}


def tight_block():
    """Metal5 across the die: a clock comb at the bottom, t every 12 um, and c every 5 um at the top.

    t's 4 um keep-outs leave 3.4 um between them, so Metal5 stays under its
    35% minimum even once every other keep-out has narrowed.
    """
    block = fill_layouts.Block("tight", 200, 200)
    comb(block, "clk", 0, 15000, "CLOCK")
    comb(block, "t", 15000, 180000, pitch=12000)
    comb(block, "c", 180000, 200000)
    return block


def fill_run(tmp_path, monkeypatch, t_setup):
    monkeypatch.setattr(timing, "CostModel", NarrowingModel)
    ends = [("et/D", t_setup, 0.2, {"setup": path(["t"], ["clk"], ["clk"])}),
            ("ec/D", 50 * PS, 0.2, {"setup": path(["c"], ["clk"], ["clk"])})]
    views = timing.TimingViews({"func-slow": make_view(
        ends, nets={"t": [t_setup, 0.2, 5.0, "ut/Y"], "c": [50 * PS, 0.2, 5.0, "uc/Y"]}, period=PERIOD)})
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2,
                                     corners=[types.SimpleNamespace(name="slow", liberty=["slow.lib"])])
    context = types.SimpleNamespace(snapshot=tight_block().snapshot(), kit=KIT, reference=views, planning=views,
                                    budget=timing.Budget(views), settings=settings)
    asked = []
    charge = fill._TimingCost.charge

    def recorded(cost, net, cap_ff):
        asked.append(net)
        return charge(cost, net, cap_ff)

    monkeypatch.setattr(fill._TimingCost, "charge", recorded)
    return fill.place_fill(context), context, asked


def layer_tiles(result, layer):
    return np.asarray([rect for record in result.records if record.get("record") == "fill"
                       and record["layer"] == layer for rect in record["rects"]], dtype=np.int64).reshape(-1, 4)


def distances_um(tiles, snapshot, net):
    """Each tile's distance to the net's Metal5 wires, the larger of its x and y gaps, as a keep-out
    box grown around the wire measures it."""
    wires = np.asarray([shape[1:5] for shape in snapshot.nets[net].shapes if shape[0] == "Metal5"], dtype=np.int64)
    x = np.maximum(np.maximum(wires[None, :, 0] - tiles[:, None, 2], tiles[:, None, 0] - wires[None, :, 2]), 0)
    y = np.maximum(np.maximum(wires[None, :, 1] - tiles[:, None, 3], tiles[:, None, 1] - wires[None, :, 3]), 0)
    return np.maximum(x, y).min(axis=1) / 1000.0


def test_a_tight_net_keeps_fill_4_um_away_until_the_layer_would_stay_short(tmp_path, monkeypatch):
    """t's endpoint lies 5 ps above zero, under the 10 ps share, so t is tight. c lies 50 ps above
    and is setup-critical only, and the budget refuses its keep-out. Metal5 would stay short, so
    t's keep-out narrows to the usual 2 um there, which fills the layer before c's narrows."""
    result, context, asked = fill_run(tmp_path, monkeypatch, 5 * PS)
    report = result.report

    # Metal4 was not short: 2 um from t's Metal5 wires
    below = distances_um(layer_tiles(result, "Metal4"), context.snapshot, "t")
    assert (below < 3.0).any() and below.min() >= 2.0

    # Metal5 and TopMetal1 took the ring between 2 and 4 um, and no tile came closer
    own = distances_um(layer_tiles(result, "Metal5"), context.snapshot, "t")
    assert (own < 4.0).any() and own.min() >= fill.KEEP_OUT_UM
    above = distances_um(layer_tiles(result, "TopMetal1"), context.snapshot, "t")
    assert len(above) and above.min() >= fill.KEEP_OUT_ADJACENT_UM
    assert report["tight_keep_outs"] == {"nets": 1, "same_layer_um": 4.0, "adjacent_layer_um": 2.0,
                                         "narrowed_to_the_usual_on": ["Metal5", "TopMetal1"]}

    # t is never charged; c is refused, and neither narrowed, since the ring filled the layers
    assert "t" not in asked and "c" in asked
    metal5 = report["layers"]["Metal5"]
    assert metal5["after"] >= metal5["target"] and not report["short"]
    assert not metal5.get("narrowed")
    assert report["keep_outs_refused_by_budget"]["Metal5"] == 1
    assert report["keep_outs_narrowed_past_budget"] == {}


def test_the_same_net_above_the_share_takes_fill_inside_4_um(tmp_path, monkeypatch):
    """With its endpoint 50 ps above zero t is an ordinary critical net, and the block lets fill in
    beside it."""
    result, context, _ = fill_run(tmp_path, monkeypatch, 50 * PS)
    assert result.report["tight_keep_outs"]["nets"] == 0
    assert (distances_um(layer_tiles(result, "Metal5"), context.snapshot, "t") < 4.0).any()
    assert (distances_um(layer_tiles(result, "Metal4"), context.snapshot, "t") < 2.0).any()


def test_a_clock_cut_credits_the_worst_path_with_a_second_launch_pin_listed():
    """ff0/D's hold check lists a second launch pin with a 3 ps lead. A cut that moves the capture
    buffer 4 ps earlier helps both paths, so half of the worst path's gain, 2 ps, is given back."""
    from test_clock_pin_charge import LEAF_CHAINS, clock_path, left as clock_left, view as clock_view

    chains = dict(LEAF_CHAINS)
    chains["ff_second/CLK"] = [["clk_root", "u_other", "A"], ["clk_other", "ff_second", "CLK"]]
    hold = clock_path(["clk_other", "clk_root"], ["clk_leaf", "clk_root"], "ff_launch/CLK", "ff0/CLK")
    cut = timing.PinDelays({("u_leaf", "A"): -4 * PS, ("u_other", "A"): 0.0}, 0.0)
    for pins in ({"ff_launch/CLK": 0.0}, {"ff_launch/CLK": 0.0, "ff_second/CLK": 3 * PS}):
        budget = timing.Budget([clock_view([("ff0/D", 1.0, 0.02, {"hold": dict(hold, launch_pins=pins)})],
                                           chains)])
        assert budget.try_charge("clk_root", {"func-fast": timing.Extractions(cut, cut)})
        assert clock_left(budget, "func-fast", "hold", "ff0/D") == pytest.approx(2 * PS)
