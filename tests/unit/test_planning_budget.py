"""The run's planning views and endpoint budget, and the guard's last undo."""

import json
import math
import pathlib
import sys
import types

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import antenna, fill, kit as kits, timing, vias  # noqa: E402
from test_timing_budget import PS, make_view, path  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = kits.load_kit(ROOT / "kit" / "ihp-sg13g2.toml", "ihp-sg13g2")

# A 1 ns period puts the band at 100 ps and the setup share at 10 ps
PERIOD = 1.0
SHARE = 0.01 * PERIOD


def json_slack(value):
    return None if math.isinf(value) else value


def write_views(folder, *views):
    """Views in the timer's file format, one file a view."""
    folder.mkdir(parents=True, exist_ok=True)
    for view in views:
        data = {"view": view.name, "mode": view.mode, "corner": view.corner, "period_ns": view.period_ns,
                "setup_wns_ns": view.setup_wns_ns, "setup_tns_ns": view.setup_tns_ns,
                "hold_wns_ns": view.hold_wns_ns, "hold_tns_ns": view.hold_tns_ns,
                "setup_worst_ns": json_slack(view.setup_worst_ns), "hold_worst_ns": json_slack(view.hold_worst_ns),
                "band_ns": view.band_ns, "nets": view.nets,
                "endpoints": [[end.pin, json_slack(end.setup), json_slack(end.hold), end.paths]
                              for end in view.endpoints]}
        (folder / f"{view.name}.json").write_text(json.dumps(data))


def lane_view(a_setup, b_setup, w_setup, side_setup):
    """Three endpoints in the band, each on its own data net, and a near-critical net on no listed path."""
    clocked = {name: {"setup": path([f"n{name}"], ["clk"], ["clk"])} for name in "abw"}
    return make_view([("a/D", a_setup, 0.2, clocked["a"]), ("b/D", b_setup, 0.2, clocked["b"]),
                      ("w/D", w_setup, 0.2, clocked["w"])],
                     nets={"na": [a_setup, 0.2, 2.0, "ua/Y"], "side": [side_setup, 0.3, 1.0, "us/Y"]},
                     period=PERIOD)


def reference_views():
    """R0 with its own SPEF: every endpoint passes setup and w/D is the worst at 20 ps."""
    return timing.TimingViews({"func-slow": lane_view(0.05, 0.06, 0.02, 0.5)})


def all_metal_views():
    """R0 in the all-metal copy: a/D fails by 4 ps, and b/D and w/D lie within the 10 ps share of zero."""
    return timing.TimingViews({"func-slow": lane_view(-0.004, 0.007, 0.005, 0.08)})


def run_context(tmp_path, metal=True, **more):
    if metal:
        write_views(tmp_path / "timing" / "r0-metal", *all_metal_views())
    return types.SimpleNamespace(reference=reference_views(), timing_folder=tmp_path / "timing",
                                 workdir=tmp_path / "work", **more)


def left_of(budget, endpoint, check="setup", view="func-slow"):
    entry = budget.views[view]
    return entry.left[entry.owners.index((check, endpoint))]


# Planning views

def test_planning_views_take_the_worse_slack_of_reference_and_all_metal(tmp_path):
    planning = timing.planning_views(run_context(tmp_path))["func-slow"]
    ends = planning.endpoints_by_pin()
    assert ends["a/D"].setup == pytest.approx(-0.004)
    assert ends["b/D"].setup == pytest.approx(0.007)
    assert ends["w/D"].setup == pytest.approx(0.005)
    assert planning.setup_worst_ns == pytest.approx(-0.004)

    # Net by net too, so a net critical in the all-metal copy alone is setup-critical
    assert planning.nets["side"][0] == pytest.approx(0.08)
    assert "side" in timing.TimingViews({"func-slow": planning}).setup_critical()
    assert "side" not in reference_views().setup_critical()


def test_endpoint_failing_in_the_all_metal_copy_gets_only_its_part_of_the_share(tmp_path):
    """On the reference a/D may spend its 30 ps above the worst; in the planning views it fails, so it
    gets its third of the 10 ps share (split with b/D and w/D, the others within the share of zero)
    and nothing more."""
    context = run_context(tmp_path)
    on_reference = timing.Budget(context.reference)
    on_planning = timing.Budget(timing.planning_views(context))
    assert on_reference.try_charge("na", {"slow": 5 * PS})
    assert on_planning.headroom("na")["func-slow"][0] == pytest.approx(SHARE / 3)
    assert not on_planning.try_charge("na", {"slow": 5 * PS})
    assert on_planning.try_charge("na", {"slow": 3 * PS})
    assert not on_planning.try_charge("na", {"slow": 0.5 * PS})


def test_near_critical_net_is_held_to_its_all_metal_slack(tmp_path):
    context = run_context(tmp_path)
    assert timing.Budget(context.reference).try_charge("side", {"slow": 0.2})
    on_planning = timing.Budget(timing.planning_views(context))
    assert not on_planning.try_charge("side", {"slow": 0.1})
    assert on_planning.try_charge("side", {"slow": 0.07})


def test_without_the_all_metal_folder_the_planning_views_are_the_reference(tmp_path):
    context = run_context(tmp_path, metal=False)
    planning = timing.planning_views(context)
    assert planning["func-slow"].endpoints_by_pin()["a/D"].setup == pytest.approx(0.05)
    assert timing.Budget(planning).try_charge("na", {"slow": 5 * PS})

    # An empty folder is no all-metal timing either
    (tmp_path / "timing" / "r0-metal").mkdir(parents=True)
    assert timing.planning_views(context)["func-slow"].endpoints_by_pin()["a/D"].setup == pytest.approx(0.05)


# One budget per run

class StepModel:
    """A picosecond per femtofarad at the slow corner, for whichever step builds it."""

    fallbacks = 0

    def __init__(self, libraries=None, snapshot=None, views=None, **kwargs):
        self.views = views

    @classmethod
    def from_context(cls, context, views=None):
        return cls(views=views if views is not None else context.reference)

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": added_cap_ff * PS}


def test_a_second_step_gets_the_budget_that_the_first_step_charged(tmp_path):
    context = run_context(tmp_path, metal=False, budget=None)
    context.planning = timing.planning_views(context)
    first = timing.run_budget(context, StepModel())

    # a/D may spend 35 ps: its 30 ps above the worst and half the share, as no endpoint can fail
    assert first.try_charge("na", {"slow": 20 * PS})
    second = timing.run_budget(context, StepModel())
    assert second is first
    assert left_of(second, "a/D") == pytest.approx(15 * PS)
    assert not second.try_charge("na", {"slow": 20 * PS})
    assert timing.Budget(context.planning).try_charge("na", {"slow": 20 * PS})


def test_the_run_budget_is_kept_on_the_planning_views(tmp_path):
    context = run_context(tmp_path, budget=None)
    context.planning = timing.planning_views(context)
    budget = timing.run_budget(context, StepModel())
    assert not budget.try_charge("na", {"slow": 5 * PS})
    assert budget.try_charge("na", {"slow": 3 * PS})


def test_antenna_via_and_fill_steps_charge_one_budget_in_turn(tmp_path, monkeypatch):
    monkeypatch.setattr(timing, "CostModel", StepModel)
    corner = types.SimpleNamespace(name="slow", role="slow", liberty=[], spef="", rcx_rules="")
    settings = types.SimpleNamespace(corners=[corner], tech_lef=None)
    snapshot = {"nets": {}, "meta": {"dbu_per_micron": 1000, "layers": []}, "vias": {}}
    context = run_context(tmp_path, metal=False, budget=None, settings=settings, snapshot=snapshot)
    context.planning = timing.planning_views(context)

    # The antenna step takes 20 ps of a/D's 35 ps, the via step 10 ps, and fill has 5 ps left
    repairs = antenna.Costs(context)
    assert repairs.charge("na", {"slow": 20 * PS})
    cuts = vias._timing_from_context(context, snapshot)
    assert cuts.budget is repairs.budget
    assert not cuts.budget.try_charge("na", {"slow": 20 * PS})
    assert cuts.budget.try_charge("na", {"slow": 10 * PS})
    fill_cost = fill._TimingCost(context)
    assert not fill_cost.charge("na", 6.0)
    assert fill_cost.charge("na", 4.0)
    assert left_of(context.budget, "a/D") == pytest.approx(1 * PS)


# Fill narrowing charged to the budget

def test_fill_charge_refused_leaves_the_budget_unchanged(tmp_path):
    context = run_context(tmp_path)
    context.planning = timing.planning_views(context)
    context.budget = timing.Budget(context.planning)
    fill_cost = fill._TimingCost(context)
    fill_cost.model = StepModel()
    before = list(context.budget.views["func-slow"].left)

    # The plain extraction sees no fill, so the plain figure alone would pass
    assert context.budget.fits("na", fill_cost.model.delay("na", 0.0))
    assert not fill_cost.charge("na", 4.0)
    assert context.budget.views["func-slow"].left == before
    assert context.budget.refused == 1


def test_fill_charge_that_fits_is_charged_once_at_its_all_metal_delay(tmp_path):
    context = run_context(tmp_path)
    context.planning = timing.planning_views(context)
    context.budget = timing.Budget(context.planning)
    fresh = timing.Budget(context.planning)
    fill_cost = fill._TimingCost(context)
    fill_cost.model = StepModel()
    assert fill_cost.charge("na", 3.0)
    assert context.budget.charged == 1

    # Only a/D's setup entry pays, and exactly the 3 ps of the all-metal copy
    charged = context.budget.views["func-slow"]
    for number, owner in enumerate(charged.owners):
        spent = fresh.views["func-slow"].left[number] - charged.left[number]
        assert spent == pytest.approx(3 * PS if owner == ("setup", "a/D") else 0.0)
    assert not fill_cost.charge("na", 0.5)


def comb(block, net, bottom, top, kind="SIGNAL", pitch=5000):
    """Metal5 wires every 5 um, so their 2 um keep-outs cover the band between bottom and top."""
    for y in range(bottom + 2400, top - 2600, pitch):
        block.wire(net, "Metal5", 0, y, block.die[2], y + 200, kind)


def keep_out_tiles(tiles, shapes):
    """Which tiles overlap the 2 um keep-out of the given Metal5 wires."""
    wires = np.asarray([shape[1:5] for shape in shapes if shape[0] == "Metal5"], dtype=np.int64)
    reach = int(fill.KEEP_OUT_UM * 1000)
    grown = wires + np.array([-reach, -reach, reach, reach])
    return ((tiles[:, None, 0] < grown[None, :, 2]) & (grown[None, :, 0] < tiles[:, None, 2])
            & (tiles[:, None, 1] < grown[None, :, 3]) & (grown[None, :, 1] < tiles[:, None, 3])).any(axis=1)


class TileDelayModel(StepModel):
    """Fill in d1's keep-out costs it 100 ps, in d2's 50 ps, whatever its capacitance."""

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": {"d1": 0.1, "d2": 0.05}.get(net, 0.0) if added_cap_ff > 0 else 0.0}


def two_mode_views():
    """d1 keeps more setup slack after its fill than d2, so it is tried first, but in the scan mode it
    lies 50 ps above that view's worst and can take only 85 ps."""
    def view(name, worst, d1, d2):
        return make_view([("w/D", worst, 0.2, {"setup": path(["other"])}),
                          ("e1/D", d1, 0.2, {"setup": path(["d1"])}), ("e2/D", d2, 0.2, {"setup": path(["d2"])})],
                         nets={"d1": [d1, 0.2, 5.0, "u1/Y"], "d2": [d2, 0.2, 5.0, "u2/Y"]},
                         period=7.0, name=name)
    return timing.TimingViews({"func-slow": view("func-slow", 0.3, 0.6, 0.5),
                               "scan-slow": view("scan-slow", 0.55, 0.6, 0.65)})


def test_net_refused_by_the_budget_keeps_its_keep_out_and_the_next_net_is_tried(tmp_path, monkeypatch):
    """d1 is refused and d2 tried next. Metal5 is still short after both, which breaks a foundry
    rule, so d1's keep-out then narrows past the budget, uncharged."""
    monkeypatch.setattr(timing, "CostModel", TileDelayModel)
    block = fill_layouts.Block("comb", 200, 200)
    comb(block, "clk", 0, 20000, "CLOCK")
    comb(block, "d1", 20000, 170000)
    comb(block, "d2", 170000, 200000)
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2,
                                     corners=[types.SimpleNamespace(name="slow", liberty=["slow.lib"])])
    views = two_mode_views()
    budget = timing.Budget(views)
    context = types.SimpleNamespace(snapshot=block.snapshot(), kit=KIT, reference=views, planning=views,
                                    budget=budget, settings=settings)
    asked = []
    charge = fill._TimingCost.charge

    def recorded(cost, net, cap_ff):
        asked.append((net, cap_ff))
        return charge(cost, net, cap_ff)

    monkeypatch.setattr(fill._TimingCost, "charge", recorded)
    result = fill.place_fill(context)
    report = result.report
    metal5 = report["layers"]["Metal5"]
    assert metal5["narrowed"] == ["d2", "d1"] and metal5["after"] >= metal5["target"]
    assert report["layers"]["TopMetal1"]["narrowed"] == ["d2", "d1"]
    assert report["keep_outs_refused_by_budget"] == {"Metal5": 1, "TopMetal1": 1}
    assert report["keep_outs_narrowed_past_budget"] == {"Metal5": 1, "TopMetal1": 1}
    assert not report["short"]

    # d1 was not charged, d2 paid
    fresh = timing.Budget(views)
    for name in ("func-slow", "scan-slow"):
        assert left_of(budget, "e1/D", view=name) == pytest.approx(left_of(fresh, "e1/D", view=name))
        assert left_of(budget, "e2/D", view=name) < left_of(fresh, "e2/D", view=name)
    tiles = np.asarray([rect for record in result.records if record.get("record") == "fill"
                        and record["layer"] == "Metal5" for rect in record["rects"]], dtype=np.int64)
    assert keep_out_tiles(tiles, context.snapshot.nets["d1"].shapes).any()

    # Metal5 is charged first: d2's figure covers at least the tiles it took beside its nearest wire
    assert [net for net, _ in asked] == ["d1", "d2", "d1", "d2"]
    wires = [shape[1:5] for shape in context.snapshot.nets["d2"].shapes]
    beside = tiles[keep_out_tiles(tiles, context.snapshot.nets["d2"].shapes)].tolist()
    nearest = sum(max(fill.coupling_cap_ff("Metal5", wire, "Metal5", tile) for wire in wires) for tile in beside)
    assert len(beside) and asked[1][1] >= nearest > 0


# The guard's last undo

class Clock:
    """Stands in for the guard's monotonic clock, which the fake timer moves on."""

    def __init__(self):
        self.now = 0.0

    def monotonic(self):
        return self.now


class CapOnlyModel:
    fallbacks = 0

    def __init__(self, *args, **kwargs):
        pass

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"fast": added_cap_ff * PS}

    def pin_cap_ff(self, master, pin):
        return 1.0


def second_cut(net, x, y):
    cut = [-95, -95, 95, 95]
    return {"record": "via", "net": net, "at": [x, y], "old": "Via2_1", "direction": "E",
            "new": {"name": "double", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
                    "shapes": [["Via2", *cut], ["Via2", cut[0] + 410, cut[1], cut[2] + 410, cut[3]]]}}


DIODE = {"record": "diode", "inst": "antenna_1", "master": "sg13g2_antennanp", "origin": [1000, 2000],
         "orient": "R0", "net": "leaf_b", "pin": "A", "replaces": [], "fillers": []}


def hold_guard(tmp_path, monkeypatch, limit_s, diode=False):
    """ff_b has 4 ps of hold in R0, and the second cut on its data net d takes 3 ps of it.

    The cost model charges the fill beside the capture leaf leaf_b of the
    listed path, which the timer does not see, and gives the cut nothing. The
    worst timed path captures on leaf_c, so the worst-path plan takes the cut
    and not the fill. A diode on leaf_b, which is never undone, costs 3 ps
    as well.
    """
    hold = {"data": ["d", "q"], "launch": ["leaf_a", "clk"], "capture": ["leaf_b", "clk"],
            "worst": [["clk", "launch"], ["leaf_a", "launch"], ["q", "data"], ["d", "data"],
                      ["clk", "capture"], ["leaf_c", "capture"]]}
    nets = {"leaf_b": {"name": "leaf_b", "shapes": [["Metal2", 0, 0, 200, 1000000]], "terms": [], "wire": []},
            "d": {"name": "d", "shapes": [["Metal2", 50000, 0, 50200, 100000]], "terms": [], "wire": []}}
    snapshot = {"nets": nets, "meta": {"dbu_per_micron": 1000, "layers": []}, "vias": {}}
    leaf_fill = {"record": "fill", "layer": "Metal2",
                 "rects": [[700, number * 10000, 1700, number * 10000 + 5000] for number in range(100)]}
    records = [leaf_fill, second_cut("d", 50100, 20000)] + ([DIODE] if diode else [])
    clock = Clock()
    timed = []

    def view(hold_ns):
        return timing.TimingViews({"func-fast": make_view([("ff_b/D", 0.3, hold_ns, {"hold": hold})],
                                                          period=1.0, corner="fast", name="func-fast")})

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        clock.now += 50.0
        timed.append(pathlib.Path(folder).name)
        if pathlib.Path(folder).name.startswith("r0"):
            return view(4 * PS)
        return view(4 * PS - 3 * PS * (database["cut"] + database["diode"]))

    def writer(records, folder):
        kinds = {record["record"] for record in records}
        return {"cut": "via" in kinds, "diode": "diode" in kinds}

    lef = tmp_path / "tech.lef"
    lef.write_text("LAYER Via2\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via2\n")
    monkeypatch.setattr(timing, "time_database", fake_time_database)
    monkeypatch.setattr(timing, "CostModel", CapOnlyModel)
    monkeypatch.setattr(timing, "time", clock)
    monkeypatch.setattr(fill, "refill", lambda context, records, avoid, removed:
                        (records, {"violations": [], "not_restored": []}))
    settings = {"corners": [{"name": "fast", "role": "fast", "liberty": [], "spef": "", "rcx_rules": "x.rules"}],
                "modes": [{"name": "func", "sdc": []}], "tech_lef": str(lef), "database": "r0.odb",
                "cell_gds": ["cells.gds"]}
    context = types.SimpleNamespace(settings=settings, snapshot=snapshot, reference=None, records=records,
                                    workdir=tmp_path / "work", timing_folder=tmp_path / "timing",
                                    scratch_database=writer, seconds_left=lambda: limit_s - clock.now)
    return context, timed


def assert_every_undo_timed(rounds, timed):
    """Each round with an undo is followed by a timed round, and the last round undoes nothing."""
    for entry in rounds:
        assert "not timed" not in entry.get("stopped", "")
        assert f"round{entry['round']}" in timed and "views" in entry
    assert not rounds[-1].get("undone")
    assert all(entry.get("undone") for entry in rounds[:-1])


def assert_undo_of_both_plans(entry):
    """The round undoes the cost model's fill and the worst paths' cut, one count for each edit."""
    assert "cost model" in entry["undo_by"] and "worst paths" in entry["undo_by"]
    by_model = sum(detail["undone"] for detail in entry["plan"])
    by_paths = [row["kind"] for row in entry["worst_paths"]["undone_edits"]]
    assert by_model > 0 and by_paths == ["cut"]
    assert entry["undone"] == {"fill": by_model, "cut": 1}


def test_with_time_to_spare_the_guard_takes_its_usual_rounds(tmp_path, monkeypatch):
    context, timed = hold_guard(tmp_path, monkeypatch, limit_s=100000.0)
    rounds = timing.guard(context).report["rounds"]
    assert [entry.get("undo_by") for entry in rounds] == ["cost model", "cost model", "worst paths", None]
    assert rounds[2]["undone"] == {"cut": 1}
    assert_every_undo_timed(rounds, timed)


def test_round_without_time_for_two_more_timings_makes_its_undo_the_last(tmp_path, monkeypatch):
    """Every timing takes 100 s, R0's included. After round 1's timing 270 s are left, more than 2.2
    times its 100 s; after round 2's, 170 s, so round 2's undo is the last."""
    context, timed = hold_guard(tmp_path, monkeypatch, limit_s=470.0)
    result = timing.guard(context)
    rounds = result.report["rounds"]
    assert len(rounds) == 3
    assert rounds[0]["undo_by"] == "cost model" and "cut" not in rounds[0]["undone"]
    assert_undo_of_both_plans(rounds[1])
    assert_every_undo_timed(rounds, timed)
    assert not rounds[2]["misses"] and result.report["still_over"] == []
    assert "round4" not in timed


def test_undo_past_the_time_limit_is_timed(tmp_path, monkeypatch):
    context, timed = hold_guard(tmp_path, monkeypatch, limit_s=-600.0)
    result = timing.guard(context)
    rounds = result.report["rounds"]
    assert len(rounds) == 2
    assert_undo_of_both_plans(rounds[0])
    assert_every_undo_timed(rounds, timed)
    assert not rounds[1]["misses"]
    assert not any(record["record"] == "via" for record in result.records)


def test_the_timing_after_the_last_undo_is_the_final_one_even_if_it_misses(tmp_path, monkeypatch):
    """The diode keeps the hold miss, but the run is past its limit: round 2 is timed and ends the guard."""
    context, timed = hold_guard(tmp_path, monkeypatch, limit_s=0.0, diode=True)
    report = timing.guard(context).report
    rounds = report["rounds"]
    assert len(rounds) == 2 and timed.count("round2") == 1 and "round3" not in timed
    assert_undo_of_both_plans(rounds[0])
    assert rounds[1]["misses"]
    assert_every_undo_timed(rounds, timed)
    assert [miss["check"] for miss in report["still_over"]] == ["hold"]
