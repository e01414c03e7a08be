import pathlib
import random
import time
import types

import pytest

from alruba_fin import timing
from test_timing_budget import PS, make_view, path


class FlatModel:
    """One picosecond per femtofarad and a tenth of a picosecond per ohm, at every corner."""

    fallbacks = 0

    def __init__(self, *args, **kwargs):
        pass

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        change = added_cap_ff * PS + series_ohm * 0.1 * PS
        return {"slow": change, "fast": change}


class TileModel(FlatModel):
    """Half a picosecond for any fill tile beside a net."""

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        change = 0.5 * PS if added_cap_ff > 0 else 0.0
        return {"slow": change, "fast": change}


def hold_case(clock_harm, cut_harm):
    """Flop ff_b captures on leaf_b with 4 ps of hold slack in R0.

    Fill beside the leaf delays the capture clock, fill beside the data net d
    delays the data, and a second cut on d speeds it up.
    """
    paths = {"hold": path(["d"], ["leaf_a", "root"], ["leaf_b", "root"]),
             "setup": path(["d"], ["leaf_a", "root"], ["leaf_b", "root"])}
    base = make_view([("ff_b/D", 1.0, 4 * PS, paths)], corner="fast", name="func-fast")
    edits = [timing.Edit("fill", 0, 0, {"leaf_b": clock_harm}),
             timing.Edit("fill", 0, 1, {"d": 3.0}),
             timing.Edit("cut", 1, None, {}, {"d": -cut_harm * 10})]
    now_hold = 4 * PS - clock_harm * PS + 3 * PS - cut_harm * PS
    now = make_view([("ff_b/D", 1.0, now_hold, paths)], corner="fast", name="func-fast")
    baseline = timing.TimingViews({"func-fast": base})
    current = timing.TimingViews({"func-fast": now})
    return baseline, current, edits


def test_hold_miss_undoes_the_clock_branch_first():
    baseline, current, edits = hold_case(clock_harm=4.0, cut_harm=2.0)
    misses = timing.view_misses(baseline, current)
    assert [(miss.view, miss.check) for miss in misses] == [("func-fast", "hold")]
    undo, details = timing.plan_undo(misses, baseline, current, edits, FlatModel())
    assert [edit.key for edit in undo] == [(0, 0)]
    assert details[0]["estimate_met"]


def test_hold_miss_undoes_second_cuts_on_the_branch_net():
    """The reduced block's case: the clock tree's branch net got second cuts, the launch side
    sped up more than the capture side, and the guard found nothing to undo."""
    hold = path(["d"], ["leaf_a", "mid", "root"], ["leaf_b", "mid", "root"])
    base = make_view([("ff_b/D", 1.0, 4 * PS, {"hold": hold})], corner="fast", name="func-fast")
    now = make_view([("ff_b/D", 1.0, 2 * PS, {"hold": hold})], corner="fast", name="func-fast")
    baseline = timing.TimingViews({"func-fast": base})
    current = timing.TimingViews({"func-fast": now})
    edits = [timing.Edit("cut", 0, None, {}, {"mid": -80.0}),
             timing.Edit("cut", 1, None, {}, {"root": -80.0}),
             timing.Edit("cut", 2, None, {}, {"leaf_b": -80.0})]
    misses = timing.view_misses(baseline, current)
    undo, details = timing.plan_undo(misses, baseline, current, edits, FlatModel())
    assert [edit.key for edit in undo] == [(0, None)]
    assert details[0]["estimate_met"]


def test_hold_miss_never_strips_fill_from_the_data_path():
    baseline, current, edits = hold_case(clock_harm=1.0, cut_harm=4.0)
    misses = timing.view_misses(baseline, current)
    undo, _ = timing.plan_undo(misses, baseline, current, edits, FlatModel())
    assert [edit.key for edit in undo] == [(0, 0), (1, None)]
    assert (0, 1) not in [edit.key for edit in undo]


def stub_on_a_setup_miss():
    paths = {"setup": path(["a"], ["clk"], ["clk"])}
    base = make_view([("r/D", 0.0, 0.2, paths)], period=1.0)
    now = make_view([("r/D", -0.02, 0.2, paths)], period=1.0)
    baseline, current = timing.TimingViews({"func-slow": base}), timing.TimingViews({"func-slow": now})
    edits = [timing.Edit("stub", 0, None, {"a": 8.0}, {"a": -10.0})]
    return timing.plan_undo(timing.view_misses(baseline, current), baseline, current, edits, FlatModel())[0]


def test_second_cut_stubs_are_charged_for_resistance_only_without_the_metal_view(monkeypatch):
    """Without the all-metal view a stub's enclosure capacitance is not timed, so it never pays for a setup miss."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    assert stub_on_a_setup_miss() == []


def test_a_data_path_stub_pays_for_a_setup_miss_in_the_metal_view():
    assert [edit.key for edit in stub_on_a_setup_miss()] == [(0, None)]


def near_zero_case(count=300, seed=3):
    generator = random.Random(seed)
    slacks = [generator.uniform(0.0, 0.1 * PS) for _ in range(count)]

    def view(present):
        # The period puts the guard's setup target at 70 ps
        return make_view([(f"r{number}/D", slack - (0.5 * PS if number in present else 0.0), 0.2,
                           {"setup": path([f"n{number}"], ["clk"], ["clk"])})
                          for number, slack in enumerate(slacks)], period=0.07 / 0.018)

    edits = [timing.Edit("fill", 0, number, {f"n{number}": 0.5}) for number in range(count)]
    return view, edits


def test_many_near_zero_endpoints_are_recovered_by_shares_not_the_worst_path():
    view, edits = near_zero_case()
    baseline = timing.TimingViews({"func-slow": view(set())})
    current = timing.TimingViews({"func-slow": view(set(range(300)))})
    assert current["func-slow"].setup_tns_ns < -0.12
    misses = timing.view_misses(baseline, current)
    assert [miss.check for miss in misses] == ["setup"]
    undo, details = timing.plan_undo(misses, baseline, current, edits, FlatModel())
    assert details[0]["estimate_met"]
    assert len(undo) > 150
    after = view(set(range(300)) - {edit.part for edit in undo})
    bar, margin = timing.view_margins(after)["setup"]
    assert after.setup_tns_ns >= baseline["func-slow"].setup_tns_ns - bar + margin


def test_setup_miss_takes_fill_before_stubs_before_cuts():
    """Second cuts on the capture branch speed the capture clock up and cost setup."""
    paths = {"setup": path(["c"], ["clk"], ["k1", "k2", "clk"])}
    base = make_view([("r/D", 0.0, 0.2, paths)], period=1.0)
    now = make_view([("r/D", -0.023, 0.2, paths)], period=1.0)
    edits = [timing.Edit("cut", 0, None, {}, {"k1": -60.0}),
             timing.Edit("stub", 1, None, {"k2": 1.0}, {"k2": -50.0}),
             timing.Edit("fill", 2, 0, {"c": 4.0})]
    baseline, current = timing.TimingViews({"func-slow": base}), timing.TimingViews({"func-slow": now})
    misses = timing.view_misses(baseline, current)
    undo, _ = timing.plan_undo(misses, baseline, current, edits, FlatModel())
    assert [edit.kind for edit in undo] == ["fill", "stub"]
    undo, _ = timing.plan_undo(misses, baseline, current, [edits[0], edits[2]], FlatModel())
    assert [edit.kind for edit in undo] == ["fill", "cut"]


def test_apply_undo_drops_records_and_single_fill_rectangles():
    records = [{"record": "via", "net": "a"},
               {"record": "fill", "layer": "Metal3", "rects": [[0, 0, 1, 1], [2, 2, 3, 3], [4, 4, 5, 5]]},
               {"record": "fill", "layer": "Metal4", "rects": [[0, 0, 1, 1]]},
               {"record": "via", "net": "b"}]
    undo = [timing.Edit("cut", 0), timing.Edit("fill", 1, 1), timing.Edit("fill", 2, 0)]
    kept = timing.apply_undo(records, undo)
    assert kept == [{"record": "fill", "layer": "Metal3", "rects": [[0, 0, 1, 1], [4, 4, 5, 5]]},
                    {"record": "via", "net": "b"}]
    assert len(records[1]["rects"]) == 3


def test_views_within_the_bars_are_no_miss():
    paths = {"setup": path(["a"])}
    base = make_view([("r/D", -0.1, 0.01, paths)], period=2.0)
    now = make_view([("r/D", -0.135, 0.01, paths)], period=2.0)
    assert timing.view_misses(timing.TimingViews({"v": base}), timing.TimingViews({"v": now})) == []
    worse = make_view([("r/D", -0.137, 0.01, paths)], period=2.0)
    assert len(timing.view_misses(timing.TimingViews({"v": base}), timing.TimingViews({"v": worse}))) == 1
    hold = make_view([("r/D", -0.1, 0.0098, paths)], period=2.0)
    assert [m.check for m in timing.view_misses(timing.TimingViews({"v": base}), timing.TimingViews({"v": hold}))] \
        == ["hold"]


def test_missing_view_fails():
    base = make_view([("r/D", 0.1, 0.1, {})])
    with pytest.raises(timing.StepError):
        timing.view_misses(timing.TimingViews({"func-slow": base}), timing.TimingViews({}))


def test_merge_keeps_the_worse_variant():
    paths_a = {"setup": path(["a"])}
    paths_b = {"setup": path(["b"])}
    first = make_view([("r/D", 0.1, 0.05, paths_a)], nets={"a": [0.1, 0.05, 1.0, "u/Y"]})
    second = make_view([("r/D", 0.08, 0.06, paths_b)], nets={"a": [0.12, 0.04, 1.5, "u/Y"]})
    merged = timing.merge_views([timing.TimingViews({"v": first}), timing.TimingViews({"v": second})])["v"]
    end = merged.endpoints[0]
    assert (end.setup, end.hold) == (0.08, 0.05)
    assert end.paths["setup"] == paths_b["setup"]
    assert merged.nets["a"] == [0.1, 0.04, 1.5, "u/Y"]


def test_guard_undoes_fill_until_the_view_passes(tmp_path, monkeypatch):
    view, _ = near_zero_case()
    lef = tmp_path / "tech.lef"
    lef.write_text("LAYER Via1\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via1\n")
    nets = {f"n{number}": {"name": f"n{number}", "shapes": [["Metal2", number * 10000, 0, number * 10000 + 200, 5000]],
                           "terms": [], "wire": []} for number in range(300)}
    snapshot = {"nets": nets, "meta": {"dbu_per_micron": 1000, "layers": []}, "vias": {}}
    fill = {"record": "fill", "layer": "Metal2",
            "rects": [[number * 10000 + 700, 0, number * 10000 + 1700, 5000] for number in range(300)]}
    timed = []

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        timed.append((pathlib.Path(folder).name, fill))
        if pathlib.Path(folder).name == "r0":
            return timing.TimingViews({"func-slow": view(set())})
        return timing.TimingViews({"func-slow": view(set(database))})

    def writer(records, folder):
        present = set()
        for record in records:
            if record["record"] == "fill":
                present |= {rect[0] // 10000 for rect in record["rects"]}
        return present

    monkeypatch.setattr(timing, "time_database", fake_time_database)
    monkeypatch.setattr(timing, "CostModel", TileModel)
    settings = {"corners": [{"name": "slow", "role": "slow", "liberty": [], "spef": "", "rcx_rules": "x.rules"}],
                "modes": [{"name": "func", "sdc": []}], "tech_lef": str(lef), "database": "r0.odb"}
    context = types.SimpleNamespace(settings=settings, snapshot=snapshot, reference=None, records=[fill],
                                    workdir=tmp_path / "work", timing_folder=tmp_path / "timing",
                                    scratch_database=writer, seconds_left=lambda: 3600.0,
                                    deadline=time.monotonic() + 3600)
    result = timing.guard(context)
    rounds = result.report["rounds"]
    assert rounds[0]["misses"] and rounds[0]["undone"]["fill"] > 150
    assert not rounds[-1]["misses"]
    assert result.report["still_over"] == []
    assert 50 < len(result.records[0]["rects"]) < 150
    assert ("round1-metal", "metal") in timed
    bar, margin = timing.view_margins(view(set()))["setup"]
    assert result.report["tns_change_by_kind"]["func-slow"]["measured_ns"] >= -(bar - margin)


def test_guard_needs_a_database_writer(tmp_path):
    lef = tmp_path / "tech.lef"
    lef.write_text("LAYER Via1\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via1\n")
    settings = {"corners": [{"name": "slow", "role": "slow", "liberty": [], "spef": "", "rcx_rules": "x"}],
                "modes": [{"name": "func", "sdc": []}], "tech_lef": str(lef), "database": "r0.odb"}
    context = types.SimpleNamespace(settings=settings, snapshot=None, reference=None, records=[],
                                    workdir=tmp_path, seconds_left=lambda: 100.0)
    with pytest.raises(timing.StepError):
        timing.guard(context)


def test_tns_change_is_shared_by_kind():
    base = make_view([("a/D", -0.010, 0.2, {"setup": path(["x"])}),
                      ("b/D", -0.020, 0.2, {"setup": path(["y"])})], period=1.0)
    now = make_view([("a/D", -0.013, 0.2, {"setup": path(["x"])}),
                     ("b/D", -0.019, 0.2, {"setup": path(["y"])})], period=1.0)
    edits = [timing.Edit("fill", 0, 0, {"x": 3.0}), timing.Edit("cut", 1, None, {}, {"y": -10.0})]
    result = timing.tns_by_kind(timing.TimingViews({"func-slow": base}), timing.TimingViews({"func-slow": now}),
                                edits, FlatModel())["func-slow"]
    assert result["measured_ns"] == pytest.approx(-0.002)
    assert result["fill"] == pytest.approx(-0.003)
    assert result["cut"] == pytest.approx(0.001)


def test_setup_miss_above_a_positive_floor_undoes_fill_only():
    """R0 has 0.5 ns of setup slack, so the via step kept its stubs within its half of the share.
    A setup miss there takes fill off but leaves the stub on the path to the worst-path round;
    with R0 failing setup the model round takes the stub as well."""
    def case(r0_setup):
        paths = {"setup": path(["a"], ["clk"], ["clk"])}
        base = make_view([("r/D", r0_setup, 0.2, paths)], period=1.0)
        now = make_view([("r/D", r0_setup - 0.028, 0.2, paths)], period=1.0)
        baseline, current = timing.TimingViews({"func-slow": base}), timing.TimingViews({"func-slow": now})
        edits = [timing.Edit("fill", 0, 0, {"a": 5.0}), timing.Edit("stub", 1, None, {"a": 15.0}, {"a": -10.0})]
        misses = timing.view_misses(baseline, current)
        assert [miss.check for miss in misses] == ["setup"]
        undo, _ = timing.plan_undo(misses, baseline, current, edits, FlatModel())
        return sorted(edit.kind for edit in undo)

    assert case(0.5) == ["fill"]
    assert case(0.0) == ["fill", "stub"]
