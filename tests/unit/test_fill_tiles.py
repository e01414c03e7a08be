"""Fill tiles: the band tiler and the kit's tile rules on a generated block."""

import json
import pathlib
import random
import sys
import types

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import density, fill, kit as kits  # noqa: E402
from alruba_fin.context import StepError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = kits.load_kit(ROOT / "kit" / "ihp-sg13g2.toml", "ihp-sg13g2")


def overlaps(a, b):
    return (a[:, None, 0] < b[None, :, 2]) & (b[None, :, 0] < a[:, None, 2]) & \
        (a[:, None, 1] < b[None, :, 3]) & (b[None, :, 1] < a[:, None, 3])


@pytest.mark.parametrize("horizontal", [True, False])
def test_band_tiles_stay_clear_of_zones(horizontal):
    generator = random.Random(7)
    zones = []
    for _ in range(60):
        x, y = generator.randrange(0, 90000), generator.randrange(0, 90000)
        zones.append((x, y, x + generator.randrange(200, 8000), y + generator.randrange(200, 8000)))
    zones = np.asarray(zones, dtype=np.int64) + np.array([-420, -420, 420, 420])
    domain = (0, 0, 100000, 100000)
    tiles = fill.band_tiles(zones, domain, 2000, 420, 1000, 5000, horizontal)
    assert len(tiles) > 300
    assert not overlaps(tiles, zones).any()
    assert (tiles[:, 0] >= 0).all() and (tiles[:, 2] <= 100000).all()
    assert (tiles[:, 1] >= 0).all() and (tiles[:, 3] <= 100000).all()
    across = tiles[:, 3] - tiles[:, 1] if horizontal else tiles[:, 2] - tiles[:, 0]
    along = tiles[:, 2] - tiles[:, 0] if horizontal else tiles[:, 3] - tiles[:, 1]
    assert (across == 2000).all()
    assert (along >= 1000).all() and (along <= 5000).all()
    assert not (tiles % fill.GRID).any()
    grown = tiles + np.array([-419, -419, 419, 419])
    crossing = overlaps(grown, tiles)
    np.fill_diagonal(crossing, False)
    assert not crossing.any()


def test_band_tiles_cut_a_free_run_into_equal_tiles():
    tiles = fill.band_tiles(np.zeros((0, 4), dtype=np.int64), (0, 0, 12000, 1000), 1000, 420,
                            1000, 5000)
    lengths = sorted(set((tiles[:, 2] - tiles[:, 0]).tolist()))
    assert len(tiles) == 3 and lengths == [3720]
    topmetal = fill.band_tiles(np.zeros((0, 4), dtype=np.int64), (0, 0, 12000, 5000), 5000,
                               3000, 5000, 10000)
    assert topmetal.tolist() == [[0, 0, 10000, 5000]]


def filled_snapshot():
    block = fill_layouts.Block("tiles", 300, 260)
    block.place("macro", "fl_macro", 20000, 20000)
    block.rows(140000, 20160, 280000, 240000)
    for layer, share in (("Metal2", 0.2), ("Metal3", 0.25), ("Metal4", 0.1), ("Metal5", 0.05)):
        block.tracks(layer, share, area=(140000, 20000, 280000, 240000), seed=len(layer))
    block.stripes("TopMetal1", 0.1, 10.0)
    return block.snapshot()


@pytest.fixture(scope="module")
def filled(tmp_path_factory):
    folder = tmp_path_factory.mktemp("filled")
    gds = fill_layouts.write_cell_gds(folder / "cells.gds")
    snapshot = filled_snapshot()
    context = types.SimpleNamespace(snapshot=snapshot, kit=KIT, reference=None,
                                    settings=types.SimpleNamespace(cell_gds=[gds], workers=4))
    result = fill.place_fill(context)
    built = density.SnapshotLayout(snapshot, [gds])
    built.gds = gds
    return result, built


def test_every_short_layer_gets_tiles_within_the_kit_rules(filled):
    result, built = filled
    rules = fill.tile_rules(KIT, fill_layouts.DIRECTIONS)
    layers = {record["layer"]: record for record in result.records}
    assert set(layers) == set(density.LAYERS)
    for layer, record in layers.items():
        assert record["record"] == ("gds_fill" if layer in fill.FRONT_END else "fill")
        assert fill_layouts.tile_violations(built, layer, record["rects"], rules[layer]) == {}, layer


def test_no_metal_fill_inside_the_macro_below_metal5(filled):
    result, _ = filled
    macro = np.array([20000, 20000, 120000, 100000])
    inside = {}
    for record in result.records:
        rects = np.asarray(record["rects"])
        inside[record["layer"]] = int(((rects[:, 0] < macro[2]) & (rects[:, 2] > macro[0])
                                       & (rects[:, 1] < macro[3]) & (rects[:, 3] > macro[1])).sum())
    assert all(inside[layer] == 0 for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Activ"))
    assert inside["Metal5"] > 0


def test_checker_catches_planted_faults(filled):
    _, built = filled
    rules = fill.tile_rules(KIT, fill_layouts.DIRECTIONS)
    metal = rules["Metal3"]
    free = [5000, 250000, 10000, 255000]
    assert fill_layouts.tile_violations(built, "Metal3", [free], metal) == {}
    planted = [free, [10300, 250000, 11500, 255000]]
    assert "space" in fill_layouts.tile_violations(built, "Metal3", planted, metal)
    assert "max size" in fill_layouts.tile_violations(built, "Metal3", [[5000, 250000, 11000, 255000]], metal)
    assert "grid" in fill_layouts.tile_violations(built, "Metal3", [[5001, 250000, 10001, 255000]], metal)
    assert "overlap" in fill_layouts.tile_violations(built, "Metal3", [[30000, 30000, 33000, 33000]], metal)
    top = rules["TopMetal1"]
    assert "min size" in fill_layouts.tile_violations(built, "TopMetal1", [[5000, 200000, 9000, 208000]], top)
    assert "overlap" in fill_layouts.tile_violations(built, "Activ", [[150000, 30000, 151000, 31000]],
                                                     rules["Activ"])


def test_report_gives_before_after_and_target(filled):
    result, _ = filled
    json.loads(json.dumps({"records": result.records, "report": result.report}))
    metal5 = result.report["layers"]["Metal5"]
    assert metal5["before"] < 0.35 <= metal5["target"] - fill.MARGIN <= metal5["after"]
    assert metal5["tiles"] == len(next(r for r in result.records if r["layer"] == "Metal5")["rects"])
    assert result.report["short"] == []


def test_step_refuses_settings_without_cell_gds(filled):
    _, built = filled
    context = types.SimpleNamespace(snapshot=fill_layouts.Block("x", 10, 10).snapshot(), kit=KIT,
                                    reference=None, settings=types.SimpleNamespace(cell_gds=[]))
    with pytest.raises(StepError, match="cell GDS"):
        fill.place_fill(context)


def test_second_call_counts_earlier_fill_and_tops_up_away_from_named_nets(filled, tmp_path):
    result, built = filled
    block = fill_layouts.Block("again", 300, 260)
    block.tracks("Metal3", 0.25, area=(140000, 20000, 280000, 240000), seed=3, net_prefix="w")
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    context = types.SimpleNamespace(snapshot=block.snapshot(), kit=KIT, reference=None, records=[],
                                    settings=types.SimpleNamespace(cell_gds=[gds], workers=2))
    first = fill.place_fill(context)
    context.records = first.records
    assert fill.place_fill(context).records == []

    # Take off the Metal3 fill within 3 um of some nets, as the guard would
    nets = {f"w{number}" for number in range(0, 400, 4)}
    wires = np.asarray([shape[1:5] for net in sorted(nets) for shape in context.snapshot.nets[net].shapes
                        if shape[0] == "Metal3"])
    metal3 = next(record for record in first.records if record["layer"] == "Metal3")
    rects = np.asarray(metal3["rects"])
    close = ((rects[:, None, 0] < wires[None, :, 2] + 3000) & (wires[None, :, 0] - 3000 < rects[:, None, 2])
             & (rects[:, None, 1] < wires[None, :, 3] + 3000)
             & (wires[None, :, 1] - 3000 < rects[:, None, 3])).any(axis=1)
    assert close.sum() >= 20
    kept = dict(metal3, rects=rects[~close].tolist())
    context.records = [kept if record is metal3 else record for record in first.records]
    context.fill_keep_away = nets
    again = fill.place_fill(context)
    added = np.asarray(next(record for record in again.records if record["layer"] == "Metal3")["rects"])
    near = ((added[:, None, 0] < wires[None, :, 2] + 2000) & (wires[None, :, 0] - 2000 < added[:, None, 2])
            & (added[:, None, 1] < wires[None, :, 3] + 2000)
            & (wires[None, :, 1] - 2000 < added[:, None, 3])).any(axis=1)
    assert len(added) and not near.any()
    assert again.report["layers"]["Metal3"]["after"] >= 0.36


def test_same_records_with_any_thread_count(filled):
    result, built = filled
    context = types.SimpleNamespace(snapshot=filled_snapshot(), kit=KIT, reference=None,
                                    settings=types.SimpleNamespace(cell_gds=[built.gds], workers=1))
    assert fill.place_fill(context).records == result.records
