"""The guard's worst-path round, and the refill of the windows that lose fill."""

import pathlib
import sys
import time
import types

import klayout.db as kdb
import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import density, fill, kit as kits, timing  # noqa: E402
from test_timing_budget import PS, make_view  # noqa: E402
from test_timing_openroad import corner, design  # noqa: E402, F401

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = kits.load_kit(ROOT / "kit" / "ihp-sg13g2.toml", "ihp-sg13g2")


def worst(launch=(), data=(), capture=()):
    """A path record whose worst path runs through the given nets, from the clock source on."""
    return {"data": list(data)[::-1], "launch": list(launch)[::-1], "capture": list(capture)[::-1],
            "worst": [[name, "launch"] for name in launch] + [[name, "data"] for name in data]
            + [[name, "capture"] for name in capture]}


class CapOnlyModel:
    """A picosecond per femtofarad, and nothing for a change of resistance."""

    fallbacks = 0

    def __init__(self, *args, **kwargs):
        pass

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": added_cap_ff * PS, "fast": added_cap_ff * PS}


class ZeroModel(CapOnlyModel):
    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": 0.0, "fast": 0.0}


def tech_lef(folder):
    path = folder / "tech.lef"
    path.write_text("LAYER Via2\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via2\n")
    return str(path)


def cut_record(net, x, y):
    cut = [-95, -95, 95, 95]
    return {"record": "via", "net": net, "at": [x, y], "old": "Via2_1", "direction": "E",
            "new": {"name": "double", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
                    "shapes": [["Via2", *cut], ["Via2", cut[0] + 410, cut[1], cut[2] + 410, cut[3]]]}}


# Roles and the rule of the round

def test_worst_path_roles_come_from_the_timer():
    end = timing.Endpoint("ff_b/D", 0.1, 0.002, {"hold": worst(["clk", "mid", "leaf_a"], ["q", "d"],
                                                               ["clk", "mid", "leaf_b"])})
    assert timing.worst_path(end, "hold") == [("clk", "common"), ("mid", "branch"), ("leaf_a", "launch"),
                                              ("q", "data"), ("d", "data"), ("leaf_b", "capture")]
    assert timing.worst_path(end, "setup") is None
    listed_only = timing.Endpoint("ff_b/D", 0.1, 0.002, {"hold": {"data": ["d"], "launch": [], "capture": []}})
    assert timing.worst_path(listed_only, "hold") is None


@pytest.mark.parametrize("check, role, kind, gain", [
    ("hold", "data", "cut", 1), ("hold", "data", "stub", 1), ("hold", "launch", "cut", 1),
    ("hold", "data", "fill", -1), ("hold", "launch", "fill", -1),
    ("hold", "capture", "fill", 1), ("hold", "capture", "cut", -1),
    ("hold", "branch", "cut", 0), ("hold", "branch", "fill", 0),
    ("setup", "data", "fill", 1), ("setup", "data", "cut", -1), ("setup", "data", "stub", -1),
    ("setup", "capture", "cut", 1), ("setup", "capture", "stub", 1), ("setup", "capture", "fill", -1),
    ("setup", "common", "fill", None), ("hold", "data", "diode", None)])
def test_removal_moves_the_check_the_way_the_net_role_says(check, role, kind, gain, monkeypatch):
    """Where the extractor gives via metal no capacitance, a stub counts as the cut it is."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    assert timing.removal_gain(check, role, kind) == gain


def test_a_stub_goes_either_way_where_via_metal_is_extracted(monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    assert timing.removal_gain("setup", "data", "stub") == 0
    assert timing.removal_gain("hold", "capture", "stub") == 0
    assert timing.removal_gain("setup", "data", "cut") == -1


def test_hold_round_never_takes_fill_off_a_failing_data_path():
    """Fill by d counts against the hold endpoint, and is left even where a setup endpoint asks for it."""
    hold_path = worst(["clk", "leaf_a"], ["q", "d"], ["clk", "leaf_b"])
    setup_path = worst(["clk", "leaf_c"], ["d", "e"], ["clk", "leaf_d"])
    base = make_view([("ff_b/D", 0.05, 4 * PS, {"hold": hold_path}), ("ff_c/D", 0.0, 0.2, {"setup": setup_path})],
                     period=1.0, corner="fast", name="func-fast")
    now = make_view([("ff_b/D", 0.05, 1 * PS, {"hold": hold_path}), ("ff_c/D", -0.02, 0.2, {"setup": setup_path})],
                    period=1.0, corner="fast", name="func-fast")
    baseline, current = timing.TimingViews({"func-fast": base}), timing.TimingViews({"func-fast": now})
    misses = timing.view_misses(baseline, current)
    assert sorted(miss.check for miss in misses) == ["hold", "setup"]
    edits = [timing.Edit("fill", 0, 0, {"d": 2.0}), timing.Edit("fill", 0, 1, {"e": 2.0}),
             timing.Edit("fill", 0, 2, {"leaf_b": 1.0}), timing.Edit("cut", 1, None, {}, {"q": -10.0}),
             timing.Edit("cut", 2, None, {}, {"leaf_b": -10.0})]
    undo, record = timing.plan_path_undo(misses, baseline, current, edits)
    assert sorted(edit.key for edit in undo) == [(0, 1), (0, 2), (1, None)]
    reasons = {(row["record"], row["part"]): (row["check"], row["role"]) for row in record["undone_edits"]}
    assert reasons == {(0, 1): ("setup", "data"), (0, 2): ("hold", "capture"), (1, None): ("hold", "data")}
    left = {(row["check"], row["role"], row["kind"]): row["edits"] for row in record["left_in_place"]}
    assert left == {("hold", "data", "fill"): 1, ("hold", "capture", "cut"): 1}
    assert sorted((entry["endpoint"], entry["check"]) for entry in record["endpoints"]) == \
        [("ff_b/D", "hold"), ("ff_c/D", "setup")]


class SignedModel:
    """A picosecond per femtofarad and a picosecond per 10 ohm, so a stub's sign follows its figures."""

    fallbacks = 0

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        value = (added_cap_ff + series_ohm / 10.0) * PS
        return {"slow": value, "fast": value}


def test_hold_round_takes_a_stub_off_a_data_path_only_where_it_sped_the_net(monkeypatch):
    """A stub whose cut outweighs its enclosure metal sped the data, so taking it off helps hold;
    one whose metal outweighs its cut slowed the data, so taking it off would cost hold."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    hold_path = worst(["clk", "leaf_a"], ["q", "d"], ["clk", "leaf_b"])
    base = make_view([("ff_b/D", 0.05, 4 * PS, {"hold": hold_path})], period=1.0, corner="fast", name="func-fast")
    now = make_view([("ff_b/D", 0.05, 1 * PS, {"hold": hold_path})], period=1.0, corner="fast", name="func-fast")
    baseline, current = timing.TimingViews({"func-fast": base}), timing.TimingViews({"func-fast": now})
    edits = [timing.Edit("stub", 0, None, {"q": 0.2}, {"q": -10.0}),
             timing.Edit("stub", 1, None, {"d": 2.0}, {"d": -10.0})]
    misses = timing.view_misses(baseline, current)
    undo, record = timing.plan_path_undo(misses, baseline, current, edits, SignedModel())
    assert [edit.key for edit in undo] == [(0, None)]
    assert record["left_in_place"] == [{"check": "hold", "role": "data", "kind": "stub", "edits": 1,
                                        "reason": "taking it off would cost a failing check slack"}]
    # without a model both count as either way and both come off
    undo, _ = timing.plan_path_undo(misses, baseline, current, edits)
    assert sorted(edit.key for edit in undo) == [(0, None), (1, None)]


def test_hold_miss_in_the_plain_extraction_takes_off_a_stub_that_the_metal_view_sees_slow(monkeypatch):
    """Stub 1 slows d with its enclosure metal, so the model keeps it for hold. But the endpoint
    loses its hold slack in the plain extraction, which sees only the cut, and there taking the
    stub off slows the data back: it comes off. Where the endpoint loses more in the all-metal
    copy, the model's direction stands and it stays."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    hold_path = worst(["clk", "leaf_a"], ["q", "d"], ["clk", "leaf_b"])

    def views(hold):
        return timing.TimingViews({"func-fast": make_view([("ff_b/D", 0.05, hold, {"hold": hold_path})], period=1.0,
                                                          corner="fast", name="func-fast")})

    edits = [timing.Edit("stub", 1, None, {"d": 2.0}, {"d": -10.0})]
    baselines = {"extracted": views(4 * PS), timing.ALL_METAL: views(5 * PS)}
    baseline = timing.merge_views(baselines.values())
    plain_fails = {"extracted": views(1 * PS), timing.ALL_METAL: views(6 * PS)}
    current = timing.merge_views(plain_fails.values())
    misses = timing.view_misses(baseline, current)
    assert [miss.check for miss in misses] == ["hold"]
    undo, _ = timing.plan_path_undo(misses, baseline, current, edits, SignedModel(), plain_fails, baselines)
    assert [edit.key for edit in undo] == [(1, None)]
    metal_fails = {"extracted": views(4 * PS), timing.ALL_METAL: views(1 * PS)}
    current = timing.merge_views(metal_fails.values())
    misses = timing.view_misses(baseline, current)
    undo, record = timing.plan_path_undo(misses, baseline, current, edits, SignedModel(), metal_fails, baselines)
    assert undo == []
    assert record["left_in_place"][0]["kind"] == "stub"


def test_round_without_recorded_paths_undoes_nothing_and_says_so():
    listed = {"hold": {"data": ["d"], "launch": ["clk"], "capture": ["clk"]}}
    base = make_view([("ff_b/D", 0.05, 4 * PS, listed)], corner="fast", name="func-fast")
    now = make_view([("ff_b/D", 0.05, 1 * PS, listed)], corner="fast", name="func-fast")
    baseline, current = timing.TimingViews({"func-fast": base}), timing.TimingViews({"func-fast": now})
    undo, record = timing.plan_path_undo(timing.view_misses(baseline, current), baseline, current,
                                         [timing.Edit("cut", 0, None, {}, {"d": -10.0})])
    assert undo == []
    assert record["endpoints"][0]["path"] == "not recorded"
    assert timing._nothing_to_undo(record) == "the timing views record no worst path for the failing endpoints"


# The guard on a hold miss that the model places on no edit

def hold_guard(tmp_path, monkeypatch):
    """ff_b captures on leaf_b with 4 ps of hold in R0, and a second cut on its data net d costs 3 ps.

    The extracted view does not see fill, so the fill by leaf_b that the model
    charges is no cause, and the model gives the cut's resistance nothing.
    """
    hold_path = worst(["clk", "leaf_a"], ["q", "d"], ["clk", "leaf_b"])
    nets = {"leaf_b": {"name": "leaf_b", "shapes": [["Metal2", 0, 0, 200, 1000000]], "terms": [], "wire": []},
            "d": {"name": "d", "shapes": [["Metal2", 50000, 0, 50200, 100000]], "terms": [], "wire": []}}
    snapshot = {"nets": nets, "meta": {"dbu_per_micron": 1000, "layers": []}, "vias": {}}
    clock_fill = {"record": "fill", "layer": "Metal2",
                  "rects": [[700, number * 10000, 1700, number * 10000 + 5000] for number in range(100)]}
    data_fill = {"record": "fill", "layer": "Metal2",
                 "rects": [[50700, number * 10000, 51700, number * 10000 + 5000] for number in range(5)]}
    records = [clock_fill, data_fill, cut_record("d", 50100, 20000)]

    def view(hold):
        return timing.TimingViews({"func-fast": make_view([("ff_b/D", 0.3, hold, {"hold": hold_path})],
                                                          period=1.0, corner="fast", name="func-fast")})

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        if pathlib.Path(folder).name.startswith("r0"):
            return view(4 * PS)
        return view(4 * PS - (3 * PS if database["cut"] else 0.0))

    def writer(records, folder):
        return {"cut": any(record["record"] == "via" for record in records)}

    refills = []

    def fake_refill(context, records, avoid, removed):
        refills.append((set(avoid), {layer: len(rects) for layer, rects in removed.items()}))
        return records, {"violations": [], "not_restored": []}

    monkeypatch.setattr(timing, "time_database", fake_time_database)
    monkeypatch.setattr(timing, "CostModel", CapOnlyModel)
    monkeypatch.setattr(fill, "refill", fake_refill)
    settings = {"corners": [{"name": "fast", "role": "fast", "liberty": [], "spef": "", "rcx_rules": "x.rules"}],
                "modes": [{"name": "func", "sdc": []}], "tech_lef": tech_lef(tmp_path), "database": "r0.odb",
                "cell_gds": ["cells.gds"]}
    context = types.SimpleNamespace(settings=settings, snapshot=snapshot, reference=None, records=records,
                                    workdir=tmp_path / "work", timing_folder=tmp_path / "timing",
                                    scratch_database=writer, seconds_left=lambda: 3600.0)
    return context, refills


def test_hold_loss_on_no_modelled_edit_is_undone_by_the_worst_path_round(tmp_path, monkeypatch):
    context, refills = hold_guard(tmp_path, monkeypatch)
    result = timing.guard(context)
    report = result.report
    rounds = report["rounds"]
    assert [entry.get("undo_by") for entry in rounds[:-1]] == ["cost model", "cost model", "worst paths"]
    assert rounds[0]["undone"] == {"fill": 62} and rounds[1]["undone"] == {"fill": 38}
    assert rounds[2]["misses"] and rounds[2]["undone"] == {"cut": 1}
    assert report["worst_path_round"] == 3 and len(rounds) == 4
    assert not rounds[-1]["misses"] and report["still_over"] == []

    # The round's record: the endpoint, its path nets and the cut with its reason
    record = rounds[2]["worst_paths"]
    assert record["endpoints"] == [{"view": "func-fast", "check": "hold", "endpoint": "ff_b/D",
                                    "slack_ns": pytest.approx(1 * PS), "baseline_ns": pytest.approx(4 * PS),
                                    "path": [["clk", "branch"], ["leaf_a", "launch"], ["q", "data"],
                                             ["d", "data"], ["leaf_b", "capture"]]}]
    undone, = record["undone_edits"]
    assert (undone["kind"], undone["net"], undone["check"], undone["role"]) == ("cut", "d", "hold", "data")
    assert record["left_in_place"] == [{"check": "hold", "role": "data", "kind": "fill", "edits": 5,
                                        "reason": "taking it off would cost a failing check slack"}]

    # The data net keeps its fill, and every refill keeps away from the clock leaf that lost fill
    # and from the nets on the failing endpoint's paths
    data_fill = [record for record in result.records if record["record"] == "fill"
                 and record["rects"][0][0] == 50700]
    assert len(data_fill) == 1 and len(data_fill[0]["rects"]) == 5
    assert not any(record["record"] == "via" for record in result.records)
    assert len(refills) == 2
    assert all({"leaf_b", "q", "d"} <= avoid for avoid, _ in refills)
    assert report["density_after_refill"] == []


def test_hold_miss_that_the_paths_cannot_place_ends_over(tmp_path, monkeypatch):
    """With the cut's own record gone from the path, the round finds nothing, and the view stays over."""
    context, _ = hold_guard(tmp_path, monkeypatch)
    context.records[2]["net"] = "elsewhere"
    result = timing.guard(context)
    last = result.report["rounds"][-1]
    assert last["undo_by"] == "worst paths" and last["undone"] == {}
    assert last["stopped"] == "no edit on the failing endpoints' worst paths helps their check"
    assert [miss["check"] for miss in result.report["still_over"]] == ["hold"]


# The guard on a setup miss, with the refill on a generated block

WIDTH_UM, HEIGHT_UM = 2000, 1200
LEFT = 800000


def data_wire(number, spacing=20000, span=(50000, 750000)):
    y = 21000 + number * spacing
    return [span[0], y - 100, span[1], y + 100]


def generated_block(wires=59, spacing=20000, offsets=(0,), span=(50000, 750000)):
    """Metal3 at 10% over the left 800 um and 60% beyond, and data nets in the gaps of the left part.

    The other layers are striped above their minimums, so only Metal3 needs fill.
    """
    block = fill_layouts.Block("refill", WIDTH_UM, HEIGHT_UM)
    for layer, share, width in (("Metal1", 0.4, 2.0), ("Metal2", 0.4, 2.0), ("Metal4", 0.4, 2.0),
                                ("Metal5", 0.4, 2.0), ("TopMetal1", 0.3, 10.0), ("TopMetal2", 0.3, 10.0)):
        block.stripes(layer, share, width)
    block.stripes("Metal3", 0.10, 2.0, area=(0, 0, LEFT, HEIGHT_UM * 1000))
    block.stripes("Metal3", 0.60, 2.0, area=(LEFT, 0, WIDTH_UM * 1000, HEIGHT_UM * 1000))
    for layer, share in (("Activ", 0.4), ("GatPoly", 0.2)):
        pitch = int(2000 / share)
        for x in range(pitch // 2, WIDTH_UM * 1000 - 2000, pitch):
            block.special.append([layer, x, 0, x + 2000, HEIGHT_UM * 1000])
    names = []
    for number in range(wires):
        for offset in offsets:
            x1, y1, x2, y2 = data_wire(number, spacing, span)
            name = f"d{number}_{offset}"
            block.wire(name, "Metal3", x1, y1 + offset, x2, y2 + offset)
            names.append(name)
    return block, names


def fill_rects(records, layer="Metal3"):
    found = [rect for record in records if record.get("record") == "fill" and record["layer"] == layer
             for rect in record["rects"]]
    return np.asarray(found, dtype=np.int64).reshape(-1, 4)


def near(rects, wire, reach):
    return ((rects[:, 0] < wire[2] + reach) & (wire[0] - reach < rects[:, 2])
            & (rects[:, 1] < wire[3] + reach) & (wire[1] - reach < rects[:, 3]))


def beside(rects, wire, reach):
    """Tiles that face the wire across less than reach, as side and fringe coupling count them."""
    across_y = np.maximum(rects[:, 1] - wire[3], wire[1] - rects[:, 3])
    across_x = np.maximum(rects[:, 0] - wire[2], wire[0] - rects[:, 2])
    return ((across_x < 0) & (across_y < reach)) | ((across_y < 0) & (across_x < reach))


def measured(built, records):
    extra = {"Metal3": kdb.Region([kdb.Box(*rect) for rect in fill_rects(records).tolist()])}
    return built.measure(density.density_rules(KIT), ["Metal3"], threads=2, extra=extra)


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("refill")
    gds = fill_layouts.write_cell_gds(folder / "cells.gds")
    block, names = generated_block()
    snapshot = block.snapshot()
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2)
    first = fill.place_fill(types.SimpleNamespace(snapshot=snapshot, kit=KIT, reference=None, records=[],
                                                  settings=settings))
    built = density.SnapshotLayout(snapshot, [gds])
    return types.SimpleNamespace(gds=gds, snapshot=snapshot, names=names, records=first.records, built=built)


def strip_near(records, wires, reach=6000):
    """The records without the Metal3 fill within reach of the wires, and the rectangles taken."""
    kept = []
    removed = []
    for record in records:
        if record["record"] == "fill" and record["layer"] == "Metal3":
            rects = np.asarray(record["rects"])
            close = np.zeros(len(rects), dtype=bool)
            for wire in wires:
                close |= near(rects, wire, reach)
            removed += rects[close].tolist()
            record = dict(record, rects=rects[~close].tolist())
        kept.append(record)
    return kept, {"Metal3": removed}


def test_undo_alone_leaves_the_left_windows_under_their_minimum(generated):
    """Without the refill the round would break the density bar, so the next test has work to do."""
    before = measured(generated.built, generated.records)
    assert min(window.density("Metal3") for window in before.windows) >= 0.25 + fill.MARGIN - 1e-6
    kept, removed = strip_near(generated.records, [data_wire(number) for number in range(59)])
    assert len(removed["Metal3"]) > 500
    after = measured(generated.built, kept)
    assert min(window.density("Metal3") for window in after.windows) < 0.25


def test_refill_restores_every_window_that_lost_fill_away_from_the_nets(generated):
    wires = [data_wire(number) for number in range(59)]
    kept, removed = strip_near(generated.records, wires)
    context = types.SimpleNamespace(settings=types.SimpleNamespace(cell_gds=[generated.gds], workers=2), kit=KIT,
                                    snapshot=generated.snapshot, reference=None)
    refilled, report = fill.refill(context, kept, set(generated.names), removed)
    assert report["violations"] == [] and report["not_restored"] == []
    assert report["layers"]["Metal3"]["windows_that_lost_fill"] >= 2
    assert "tiles_added_near_those_nets" not in report

    # Measured again here: every window that lost fill is back at its target
    before = measured(generated.built, generated.records)
    after = measured(generated.built, refilled)
    rule = density.density_rules(KIT)["Metal3"]
    taken = np.asarray(removed["Metal3"])
    for was, now in zip(before.windows, after.windows):
        box = was.box
        if ((taken[:, 0] < box.right) & (taken[:, 2] > box.left)
                & (taken[:, 1] < box.top) & (taken[:, 3] > box.bottom)).any():
            assert now.density("Metal3") >= min(was.density("Metal3"), rule.window_min + fill.MARGIN) - 1e-9
        assert now.density("Metal3") >= rule.window_min
    assert after.block("Metal3") >= rule.block_min

    # New tiles keep 2 um from the nets and the kit's tile rules against the old ones
    added = fill_rects(refilled[len(kept):])
    assert len(added)
    assert not any(near(added, wire, int(fill.KEEP_OUT_UM * 1000)).any() for wire in wires)
    rules = fill.tile_rules(KIT, fill_layouts.DIRECTIONS)
    assert fill_layouts.tile_violations(generated.built, "Metal3", fill_rects(refilled).tolist(),
                                        rules["Metal3"]) == {}


def test_window_that_cannot_refill_away_from_the_nets_is_filled_beside_them(tmp_path):
    """Four data nets across every gap of the left window leave no room outside their keep-outs."""
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    block, names = generated_block(offsets=(-6000, -1000, 4000, 8000), span=(0, LEFT))
    snapshot = block.snapshot()
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2)
    first = fill.place_fill(types.SimpleNamespace(snapshot=snapshot, kit=KIT, reference=None, records=[],
                                                  settings=settings))
    wires = [shape[1:5] for name in names for shape in snapshot.nets[name].shapes]
    kept, removed = strip_near(first.records, wires)
    context = types.SimpleNamespace(settings=settings, kit=KIT, snapshot=snapshot, reference=None)
    refilled, report = fill.refill(context, kept, set(names), removed)
    assert report["tiles_added_near_those_nets"] > 0
    assert report["violations"] == []
    after = measured(density.SnapshotLayout(snapshot, [gds]), refilled)
    assert min(window.density("Metal3") for window in after.windows) >= 0.25


def test_setup_loss_on_no_modelled_edit_is_undone_and_refilled(generated, tmp_path, monkeypatch):
    """Fill beside each data net costs its endpoint 22 ps of setup, and the model charges it nothing."""
    period = 1.0

    def view(records):
        rects = fill_rects(records)
        ends = []
        for number in range(59):
            hurt = len(rects) and beside(rects, data_wire(number), int(fill.KEEP_OUT_UM * 1000)).any()
            path = worst(["clk", f"leaf{number}"], [f"q{number}", f"d{number}_0"], ["clk", f"cap{number}"])
            ends.append((f"r{number}/D", 2 * PS - (22 * PS if hurt else 0.0), 0.2, {"setup": path}))
        return timing.TimingViews({"func-slow": make_view(ends, period=period)})

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        return view([] if pathlib.Path(folder).name.startswith("r0") else database)

    monkeypatch.setattr(timing, "time_database", fake_time_database)
    monkeypatch.setattr(timing, "CostModel", ZeroModel)
    settings = types.SimpleNamespace(
        corners=[{"name": "slow", "role": "slow", "liberty": [], "spef": "", "rcx_rules": "x.rules"}],
        modes=[{"name": "func", "sdc": []}], tech_lef=tech_lef(tmp_path), database="r0.odb",
        cell_gds=[generated.gds], workers=2)
    context = types.SimpleNamespace(settings=settings, snapshot=generated.snapshot, kit=KIT, reference=None,
                                    records=list(generated.records), workdir=tmp_path / "work",
                                    timing_folder=tmp_path / "timing",
                                    scratch_database=lambda records, folder: records,
                                    seconds_left=lambda: 3600.0, deadline=time.monotonic() + 3600)
    result = timing.guard(context)
    report = result.report
    first, second = report["rounds"]
    assert [miss["check"] for miss in first["misses"]] == ["setup"]
    assert first["undo_by"] == "worst paths" and first["plan"][0]["undone"] == 0
    assert first["undone"]["fill"] > 500
    assert {(row["check"], row["role"]) for row in first["worst_paths"]["undone_edits"]} == {("setup", "data")}
    assert len(first["worst_paths"]["endpoints"]) == 59
    assert not second["misses"] and report["still_over"] == []

    # The refill kept the density bar
    refill = first["refill"]
    assert refill["violations"] == [] and refill["not_restored"] == []
    assert report["density_after_refill"] == []
    after = measured(generated.built, result.records)
    assert min(window.density("Metal3") for window in after.windows) >= 0.25 + fill.MARGIN - 1e-6
    assert after.block("Metal3") >= 0.35


# The timer's worst path

def test_timing_script_writes_each_endpoint_worst_path_with_roles(design):
    mode = timing.Mode("func", [str(design / "pair.sdc")], {"PERIOD": "1.0"})
    view = timing.time_view(design / "pair.odb", corner(), mode, None, design / "views" / "worst.json",
                            design / "work", design, band_fraction=1.0)
    end = view.endpoints_by_pin()["second/D"]
    assert end.paths["hold"]["worst"] == [["clk", "launch"], ["ck1", "launch"], ["q1", "data"], ["n1", "data"],
                                          ["n2", "data"], ["clk", "capture"], ["ck1", "capture"],
                                          ["ck2", "capture"]]
    assert timing.worst_path(end, "hold") == [("clk", "common"), ("ck1", "branch"), ("q1", "data"),
                                              ("n1", "data"), ("n2", "data"), ("ck2", "capture")]
    assert [name for name, role in timing.worst_path(end, "setup") if role == "data"] == ["q1", "n1", "n2"]
