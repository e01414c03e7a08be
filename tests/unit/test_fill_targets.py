"""Fill targets: the larger minimum plus the margin, on a block larger than a window."""

import pathlib
import sys

import klayout.db as kdb
import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import density, fill, kit as kits  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = kits.load_kit(ROOT / "kit" / "ihp-sg13g2.toml", "ihp-sg13g2")


def filler_for(block, folder, **options):
    gds = fill_layouts.write_cell_gds(folder / "cells.gds")
    built = density.SnapshotLayout(block.snapshot(), [gds])
    rules = density.density_rules(KIT)
    tiles = fill.tile_rules(KIT, fill_layouts.DIRECTIONS)
    return fill.Filler(built, rules, tiles, threads=2, **options), built, rules


def remeasure(built, rules, layer, rects):
    extra = kdb.Region([kdb.Box(*rect) for rect in rects])
    return built.measure(rules, [layer], threads=2, extra={layer: extra})


@pytest.fixture(scope="module")
def stepped(tmp_path_factory):
    """Metal4 at 26% over the left 800 um and 29.3% beyond: 27% over the block."""
    block = fill_layouts.Block("stepped", 1150, 1300)
    block.stripes("Metal4", 0.26, 2.0, area=(0, 0, 800000, 1300000))
    block.stripes("Metal4", 0.293, 2.0, area=(800000, 0, 1150000, 1300000))
    filler, built, rules = filler_for(block, tmp_path_factory.mktemp("stepped"))
    before, plans = filler.run(["Metal4"])
    return before, plans["Metal4"], built, rules


def test_start_is_27_percent_with_26_percent_windows(stepped):
    before, _, _, _ = stepped
    assert before.block("Metal4") == pytest.approx(0.27, abs=0.003)
    assert len(before.windows) == 6
    assert min(window.density("Metal4") for window in before.windows) == pytest.approx(0.26, abs=0.003)


def test_layer_ends_at_the_block_minimum_plus_margin(stepped):
    _, plan, built, rules = stepped
    rects = plan.tiles[plan.taken].tolist()
    after = remeasure(built, rules, "Metal4", rects)
    assert after.block("Metal4") >= 0.35 + fill.MARGIN
    assert after.block("Metal4") < 0.35 + 3 * fill.MARGIN
    assert min(window.density("Metal4") for window in after.windows) >= 0.35
    assert max(window.density("Metal4") for window in after.windows) <= 0.75 - fill.MARGIN
    assert after.block("Metal4") == pytest.approx(plan.state.block_density(), abs=1e-9)


def test_target_is_the_larger_minimum_plus_margin():
    rules = density.density_rules(KIT)
    assert rules["Metal4"].target(fill.MARGIN) == pytest.approx(0.36)
    assert rules["TopMetal1"].target(fill.MARGIN) == pytest.approx(0.26)
    assert rules["GatPoly"].target(fill.MARGIN) == pytest.approx(0.16)


def test_window_below_its_minimum_is_filled_even_when_the_block_is_not_short(tmp_path):
    block = fill_layouts.Block("window", 2000, 1200)
    block.stripes("Metal3", 0.10, 2.0, area=(0, 0, 800000, 1200000))
    block.stripes("Metal3", 0.60, 2.0, area=(800000, 0, 2000000, 1200000))
    filler, built, rules = filler_for(block, tmp_path)
    before, plans = filler.run(["Metal3"])
    assert before.block("Metal3") > 0.36
    assert min(window.density("Metal3") for window in before.windows) < 0.25
    plan = plans["Metal3"]
    after = remeasure(built, rules, "Metal3", plan.tiles[plan.taken].tolist())
    assert min(window.density("Metal3") for window in after.windows) >= 0.25 + fill.MARGIN
    taken = plan.tiles[plan.taken]
    assert (taken[:, 2] <= 800000).all()


def test_layer_above_its_target_gets_no_fill(tmp_path):
    block = fill_layouts.Block("dense", 300, 300)
    block.stripes("Metal2", 0.45, 2.0)
    filler, _, _ = filler_for(block, tmp_path)
    _, plans = filler.run(["Metal2", "Metal3"])
    assert "Metal2" not in plans and "Metal3" in plans
    assert np.asarray(plans["Metal3"].taken).size > 0


def test_no_window_ends_over_its_maximum(tmp_path):
    """A dense strip cut by a right-edge window must not push that window over 75%."""
    block = fill_layouts.Block("edge", 1150, 900)
    block.stripes("Metal2", 0.72, 2.0, area=(300000, 0, 390000, 900000))
    block.stripes("Metal2", 0.05, 2.0, area=(390000, 0, 1150000, 900000))
    filler, built, rules = filler_for(block, tmp_path)
    before, plans = filler.run(["Metal2"])
    plan = plans["Metal2"]
    after = remeasure(built, rules, "Metal2", plan.tiles[plan.taken].tolist())
    assert max(window.density("Metal2") for window in after.windows) <= 0.75 - fill.MARGIN + 1e-9
    assert after.block("Metal2") >= 0.36


def test_a_window_over_its_maximum_is_reported_and_gets_no_fill(tmp_path):
    block = fill_layouts.Block("over", 2000, 1200)
    block.stripes("Metal3", 0.80, 2.0, area=(0, 0, 800000, 1200000))
    block.stripes("Metal3", 0.05, 2.0, area=(800000, 0, 2000000, 1200000))
    filler, built, rules = filler_for(block, tmp_path)
    before, plans = filler.run(["Metal3"])
    records, report = fill.summarize(filler, before, plans)
    over = [entry for entry in report["over_maximum"] if entry["layer"] == "Metal3"]
    assert over and all(entry["rule"] == "MFil.k" for entry in over)
    plan = plans["Metal3"]
    taken = plan.tiles[plan.taken]
    assert len(taken) and (taken[:, 2] > 800000).all()
    after = remeasure(built, rules, "Metal3", taken.tolist())
    assert after.block("Metal3") >= 0.36
    assert min(window.density("Metal3") for window in after.windows) >= 0.26


def test_layer_without_room_is_reported_short_with_its_cause(tmp_path):
    import types

    block = fill_layouts.Block("blocked", 200, 200)
    block.blockages = [{"kind": "routing", "layer": "Metal3", "rect": [0, 0, 200000, 200000],
                        "inst": None}]
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    context = types.SimpleNamespace(snapshot=block.snapshot(), kit=KIT, reference=None,
                                    settings=types.SimpleNamespace(cell_gds=[gds], workers=2))
    result = fill.place_fill(context)
    short = {entry["layer"]: entry for entry in result.report["short"]}
    assert set(short) == {"Metal3"}
    assert short["Metal3"]["violation"] and short["Metal3"]["window"] == "block"
    assert short["Metal3"]["cause"].startswith("no free area")
    assert "Metal3" not in {record["layer"] for record in result.records}
    assert result.report["layers"]["Metal4"]["after"] >= 0.36
