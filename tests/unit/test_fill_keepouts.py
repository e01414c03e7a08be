"""Keep-outs of clock and setup-critical nets, and their narrowing."""

import json
import math
import pathlib
import sys
import types

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import density, fill, kit as kits  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = kits.load_kit(ROOT / "kit" / "ihp-sg13g2.toml", "ihp-sg13g2")


def comb(block, net, bottom, top, kind="SIGNAL", pitch=5000):
    """Metal5 wires across the die every 5 um: 2 um keep-outs leave no room between them."""
    for y in range(bottom + 2400, top - 2600, pitch):
        block.wire(net, "Metal5", 0, y, block.die[2], y + 200, kind)


def run(folder, split, cost=None, clock_column=False):
    block = fill_layouts.Block("comb", 200, 200)
    comb(block, "clk", 0, split[0], "CLOCK")
    comb(block, "d1", split[0], split[1])
    comb(block, "d2", split[1], 200000)
    if clock_column:
        block.wire("clk", "Metal4", 150000, 0, 150200, 200000, "CLOCK")
    snapshot = block.snapshot()
    gds = fill_layouts.write_cell_gds(folder / "cells.gds")
    built = density.SnapshotLayout(snapshot, [gds])
    nets = {name: net.shapes for name, net in snapshot.nets.items()}
    filler = fill.Filler(built, density.density_rules(KIT), fill.tile_rules(KIT, fill_layouts.DIRECTIONS),
                         nets, clocks={"clk"}, critical={"d1", "d2", "clk"}, cost=cost, threads=2)
    before, plans = filler.run(["Metal5"])
    return filler, before, plans["Metal5"]


def near(tiles, shapes, reach):
    rects = np.asarray([shape[1:5] for shape in shapes], dtype=np.int64)
    rects = rects + np.array([-reach, -reach, reach, reach])
    return ((tiles[:, None, 0] < rects[None, :, 2]) & (rects[None, :, 0] < tiles[:, None, 2])
            & (tiles[:, None, 1] < rects[None, :, 3]) & (rects[None, :, 1] < tiles[:, None, 3])).any(axis=1)


def test_clock_keep_out_narrows_last_and_never_over_a_clock_wire(tmp_path):
    filler, before, plan = run(tmp_path, (140000, 170000), clock_column=True)
    taken = plan.tiles[plan.taken]
    clock = filler.nets["clk"]
    on_metal5 = [shape for shape in clock if shape[0] == "Metal5"]
    on_metal4 = [shape for shape in clock if shape[0] == "Metal4"]
    assert "clk" not in plan.narrowed and "clk" not in filler.critical
    # Both data keep-outs went first, and the layer was still short
    assert set(plan.narrowed) == {"d1", "d2"}
    assert near(taken, [shape for shape in filler.nets["d1"]], 1000).any()
    # Then the clock keep-out, by its steps, to no less than the last step
    last_same, last_adjacent = fill.CLOCK_NARROWING_UM[-1]
    assert plan.clock_narrowed_um in [step[0] for step in fill.CLOCK_NARROWING_UM]
    assert near(taken, on_metal5, 2000).any()
    assert not near(taken, on_metal5, int(last_same * 1000)).any()
    assert not near(taken, on_metal4, int(last_adjacent * 1000)).any()
    records, report = fill.summarize(filler, before, {"Metal5": plan})
    assert report["layers"]["Metal5"]["clock_narrowed_um"] == plan.clock_narrowed_um
    assert report["keep_outs"]["clock_narrowing_um"] == [list(step) for step in fill.CLOCK_NARROWING_UM]


def test_clock_keep_out_stays_whole_when_data_narrowing_is_enough(tmp_path):
    filler, _, plan = run(tmp_path, (20000, 170000))
    taken = plan.tiles[plan.taken]
    on_metal5 = [shape for shape in filler.nets["clk"] if shape[0] == "Metal5"]
    assert plan.state.block_density() >= plan.target
    assert plan.clock_narrowed_um is None
    assert not near(taken, on_metal5, int(fill.KEEP_OUT_UM * 1000)).any()


def test_nets_kept_away_after_the_guard_are_never_narrowed(tmp_path):
    block = fill_layouts.Block("comb", 200, 200)
    comb(block, "lost", 0, 140000)
    comb(block, "clk", 140000, 200000, "CLOCK")
    snapshot = block.snapshot()
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    built = density.SnapshotLayout(snapshot, [gds])
    nets = {name: net.shapes for name, net in snapshot.nets.items()}
    filler = fill.Filler(built, density.density_rules(KIT), fill.tile_rules(KIT, fill_layouts.DIRECTIONS),
                         nets, clocks={"clk"}, threads=2, keep_away={"lost"})
    before, plans = filler.run(["Metal5"])
    plan = plans["Metal5"]
    taken = plan.tiles[plan.taken]
    lost = [shape for shape in nets["lost"] if shape[0] == "Metal5"]
    clock = [shape for shape in nets["clk"] if shape[0] == "Metal5"]
    # The layer is short, so the clock's keep-out narrows, the kept-away net's never
    assert plan.clock_narrowed_um is not None
    assert near(taken, clock, 2000).any()
    assert not near(taken, lost, int(fill.KEEP_OUT_UM * 1000)).any()
    records, report = fill.summarize(filler, before, {"Metal5": plan})
    short = [entry for entry in report["short"] if entry["layer"] == "Metal5"]
    assert short and short[0]["cause"].startswith("clock net keep-outs")


def test_cheapest_net_is_narrowed_first_and_only_as_far_as_needed(tmp_path):
    costs = {"d1": 1.0, "d2": 5.0}
    filler, _, plan = run(tmp_path, (20000, 170000), cost=lambda net, cap: costs[net])
    assert plan.narrowed == ["d1"]
    assert plan.state.block_density() >= plan.target
    costs = {"d1": 5.0, "d2": 1.0}
    filler, _, plan = run(tmp_path, (20000, 170000), cost=lambda net, cap: costs[net])
    assert plan.narrowed[0] == "d2"


def test_step_orders_narrowing_by_the_cost_model(tmp_path, monkeypatch):
    from alruba_fin import timing

    asked = {}

    class Model:
        def __init__(self, libraries, snapshot, views):
            assert libraries == {"slow": ["slow.lib"]} and views is reference

        def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
            asked[net] = added_cap_ff
            return {"slow": added_cap_ff * (0.005 if net == "d1" else 0.001)}

    monkeypatch.setattr(timing, "CostModel", Model)
    reference = types.SimpleNamespace(setup_critical=lambda: {"d1", "d2", "clk"})
    block = fill_layouts.Block("comb", 200, 200)
    comb(block, "clk", 0, 20000, "CLOCK")
    comb(block, "d1", 20000, 170000)
    comb(block, "d2", 170000, 200000)
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2,
                                     corners=[types.SimpleNamespace(name="slow", liberty=["slow.lib"])])
    context = types.SimpleNamespace(snapshot=block.snapshot(), kit=KIT, reference=reference,
                                    settings=settings)
    result = fill.place_fill(context)
    metal5 = result.report["layers"]["Metal5"]
    json.dumps(result.report)
    assert set(asked) == {"d1", "d2"} and all(cap > 0 for cap in asked.values())
    assert metal5["narrowed"][0] == "d2" and metal5["after"] >= 0.36
    assert result.report["keep_outs"] == {"clock_nets": 1, "critical_nets": 2, "same_layer_um": 2.0,
                                          "adjacent_layer_um": 1.0,
                                          "clock_narrowing_um": [[1.0, 1.0], [0.5, 0.5]]}


def test_narrowing_starts_with_the_net_that_keeps_the_most_setup_slack(tmp_path, monkeypatch):
    """d2's fill costs it less delay than d1's, as in the test above, but d2 sits on a path with
    0.1 ns of setup slack and d1 on one with 20 ns: d1 gives up its keep-out first."""
    from alruba_fin import timing

    class Model:
        def __init__(self, libraries, snapshot, views):
            pass

        def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
            return {"slow": added_cap_ff * (0.005 if net == "d1" else 0.001)}

    monkeypatch.setattr(timing, "CostModel", Model)
    slacks = {"d1": 20.0, "d2": 0.1}
    reference = types.SimpleNamespace(setup_critical=lambda: {"d1", "d2", "clk"},
                                      net_slack=lambda net: (slacks.get(net, math.inf), math.inf))
    block = fill_layouts.Block("comb", 200, 200)
    comb(block, "clk", 0, 20000, "CLOCK")
    comb(block, "d1", 20000, 170000)
    comb(block, "d2", 170000, 200000)
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    settings = types.SimpleNamespace(cell_gds=[gds], workers=2,
                                     corners=[types.SimpleNamespace(name="slow", liberty=["slow.lib"])])
    context = types.SimpleNamespace(snapshot=block.snapshot(), kit=KIT, reference=reference, settings=settings)
    metal5 = fill.place_fill(context).report["layers"]["Metal5"]
    assert metal5["narrowed"][0] == "d1"


def test_tiles_keep_their_space_across_a_narrow_keep_out(tmp_path):
    """A 0.2 um Metal5 wire keeps TopMetal1 fill 1 um away, a keep-out 2.2 um across, less than the
    3 um that TM1Fil.b wants between two tiles: tiles on its two sides must still stand 3 um apart.
    (Two such pairs on the full-size block failed signoff's extra rules.)"""
    block = fill_layouts.Block("narrow", 200, 200)
    for x in range(20000, 190000, 17300):
        block.wire("d1", "Metal5", x, 0, x + 200, block.die[3])
    snapshot = block.snapshot()
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    built = density.SnapshotLayout(snapshot, [gds])
    nets = {name: net.shapes for name, net in snapshot.nets.items()}
    tiles = fill.tile_rules(KIT, fill_layouts.DIRECTIONS)
    filler = fill.Filler(built, density.density_rules(KIT), tiles, nets, clocks=set(), critical={"d1"},
                         threads=2)
    _, plans = filler.run(["TopMetal1"])
    taken = plans["TopMetal1"].tiles[plans["TopMetal1"].taken]
    assert len(taken) > 100
    dx = np.maximum(np.maximum(taken[None, :, 0] - taken[:, None, 2], taken[:, None, 0] - taken[None, :, 2]), 0)
    dy = np.maximum(np.maximum(taken[None, :, 1] - taken[:, None, 3], taken[:, None, 1] - taken[None, :, 3]), 0)
    distance = np.hypot(dx, dy)
    np.fill_diagonal(distance, np.inf)
    space = tiles["TopMetal1"].space
    assert space == 3000
    assert distance.min() >= space, f"two TopMetal1 tiles {distance.min() / 1000:.2f} um apart"
