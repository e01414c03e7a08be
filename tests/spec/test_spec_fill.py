"""Fill on a generated layout larger than a window: targets, windows and tile rules."""

import os
import pathlib
import time
import types

import klayout.db as kdb
import pytest

import density_check
import gds_cases
from conftest import KIT_FILE

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_METALS = ["TopMetal1", "TopMetal2"]
TILE_RULES = {"metal": (1000, 5000, 5000, 420, 420), "topmetal": (5000, 5000, 10000, 3000, 3000)}


@pytest.fixture(scope="module")
def kit():
    from alruba_fin.kit import load_kit
    return load_kit(KIT_FILE)


def cell_gds():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = pathlib.Path(root) / "platforms" / "ihp-sg13g2" / "gds" / "sg13g2_stdcell.gds"
    if not path.is_file():
        pytest.fail(f"cell GDS {path} is missing")
    return path


def run_fill(kit, layout, folder, reference=None):
    from alruba_fin.context import Context, OpenRoad
    from alruba_fin.fill import place_fill
    from alruba_fin.snapshot import load_snapshot

    folder = pathlib.Path(folder)
    snapshot = load_snapshot(layout.write(folder / "snapshot"))
    settings = types.SimpleNamespace(cell_gds=[cell_gds()], workers=4)
    context = Context(settings, kit, snapshot, reference, folder, OpenRoad(folder / "logs"),
                      time.monotonic() + 1800)
    return place_fill(context), snapshot


def fill_regions(records):
    """Fill rectangles by layer, metal and front-end alike."""
    found = {}
    for record in records:
        if record["record"] in ("fill", "gds_fill"):
            region = found.setdefault(record["layer"], [])
            region.extend(record["rects"])
    return found


def layer_regions(snapshot, records):
    """Drawn metal of the snapshot plus the fill, merged, by layer."""
    regions = {}
    for record in snapshot.special:
        for layer, *rect in record["shapes"]:
            regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*rect))
    for net in snapshot.nets.values():
        for layer, *rect in net.shapes:
            regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*rect))
    for layer, rects in fill_regions(records).items():
        for rect in rects:
            regions.setdefault(layer, kdb.Region()).insert(kdb.Box(*rect))
    for region in regions.values():
        region.merge()
    return regions


@pytest.fixture(scope="module")
def striped_fill(kit):
    """Metal4 stripes at 27% block density and 26% in the leanest window, then the fill step."""
    from conftest import ROOT

    folder = ROOT / "build" / "t6" / "spec" / "striped_fill"
    shapes = gds_cases.stripes()
    layout = gds_cases.stripe_layout(shapes)
    started = time.monotonic()
    result, snapshot = run_fill(kit, layout, folder)
    seconds = time.monotonic() - started
    chip = tuple(snapshot.meta["die"])
    measured = density_check.measure_regions(layer_regions(snapshot, result.records), chip)
    return {"result": result, "snapshot": snapshot, "measured": measured, "seconds": seconds,
            "shapes": shapes}


def test_start_is_27_percent_with_26_percent_windows():
    chip = (0, 0, gds_cases.CHIP_UM[0] * 1000, gds_cases.CHIP_UM[1] * 1000)
    region = kdb.Region()
    for _, *rect in gds_cases.stripes():
        region.insert(kdb.Box(*rect))
    measured = density_check.measure_regions({"Metal4": region}, chip)["Metal4"]
    assert measured["block"] == pytest.approx(0.27, abs=0.001)
    assert min(value for _, value in measured["windows"]) == pytest.approx(0.26, abs=0.001)


def check_layer(measured, layer, block_min, block_max, window_min, window_max):
    entry = measured[layer]
    assert entry["block"] >= block_min, f"{layer} ends at {entry['block']:.4f}, below {block_min}"
    if block_max is not None:
        assert entry["block"] <= block_max, f"{layer} ends at {entry['block']:.4f}, over {block_max}"
    for window, value in entry["windows"]:
        if window_min is not None:
            assert value >= window_min, f"{layer} window {window} at {value:.4f}"
        if window_max is not None:
            assert value <= window_max, f"{layer} window {window} at {value:.4f}"


def test_metal4_from_27_percent_ends_at_35_or_more(striped_fill):
    check_layer(striped_fill["measured"], "Metal4", 0.35, 0.60, 0.25, 0.75)


@pytest.mark.parametrize("layer", ["Metal1", "Metal2", "Metal3", "Metal5"])
def test_empty_metal_layers_reach_their_targets(striped_fill, layer):
    check_layer(striped_fill["measured"], layer, 0.35, 0.60, 0.25, 0.75)


@pytest.mark.parametrize("layer", TOP_METALS)
def test_top_metal_layers_reach_their_block_minimum(striped_fill, layer):
    check_layer(striped_fill["measured"], layer, 0.25, None, None, None)


@pytest.mark.parametrize("layer, limits", [("Activ", (0.35, 0.55, 0.25, 0.65)),
                                           ("GatPoly", (0.15, None, None, None))])
def test_front_end_layers_reach_their_targets_outside_cells(striped_fill, layer, limits):
    check_layer(striped_fill["measured"], layer, *limits)
    kinds = {record["record"] for record in striped_fill["result"].records
             if record["layer"] == layer}
    assert kinds == {"gds_fill"}, "front-end fill goes into the GDS alone"


def test_layer_check_fails_on_the_unfilled_start():
    chip = (0, 0, gds_cases.CHIP_UM[0] * 1000, gds_cases.CHIP_UM[1] * 1000)
    region = kdb.Region()
    for _, *rect in gds_cases.stripes():
        region.insert(kdb.Box(*rect))
    measured = density_check.measure_regions({"Metal4": region}, chip)
    with pytest.raises(AssertionError):
        check_layer(measured, "Metal4", 0.35, 0.60, 0.25, 0.75)


def tile_errors(tiles, others, min_width, min_length, max_length, space, space_to_metal):
    """Faults of one layer's fill tiles against the tile rules, as a list of strings."""
    errors = []
    region = kdb.Region()
    for rect in tiles:
        x1, y1, x2, y2 = rect
        short, long = sorted((x2 - x1, y2 - y1))
        if short < min_width or long < min_length or long > max_length:
            errors.append(f"tile {rect} is {x2 - x1} x {y2 - y1}")
        region.insert(kdb.Box(*rect))
    merged = region.merged()
    if merged.count() != len(tiles):
        errors.append(f"{len(tiles) - merged.count()} tiles touch or overlap others")
    close = merged.space_check(space)
    if not close.is_empty():
        errors.append(f"{close.count()} tile pairs closer than {space}")
    near = merged.separation_check(others, space_to_metal)
    if not near.is_empty():
        errors.append(f"{near.count()} tiles closer than {space_to_metal} to other metal")
    if not (merged & others).is_empty():
        errors.append("tiles overlap other metal")
    return errors


def drawn(snapshot, layer):
    region = kdb.Region()
    for record in snapshot.special:
        for shape in record["shapes"]:
            if shape[0] == layer:
                region.insert(kdb.Box(*shape[1:]))
    for net in snapshot.nets.values():
        for shape in net.shapes:
            if shape[0] == layer:
                region.insert(kdb.Box(*shape[1:]))
    return region.merged()


@pytest.mark.parametrize("layer", METALS + TOP_METALS)
def test_fill_tiles_obey_their_rules(striped_fill, layer):
    tiles = fill_regions(striped_fill["result"].records).get(layer, [])
    assert tiles, f"no fill on {layer}"
    group = "topmetal" if layer.startswith("Top") else "metal"
    min_width, min_length, max_length, space, space_to_metal = TILE_RULES[group]
    errors = tile_errors(tiles, drawn(striped_fill["snapshot"], layer), min_width, min_width,
                         max_length, space, space_to_metal)
    assert not errors, f"{layer}: " + "; ".join(errors[:5])


def test_tile_check_fails_on_bad_tiles():
    others = kdb.Region(kdb.Box(0, 0, 1000, 10000))
    bad = [[1200, 0, 2100, 5000],      # narrower than 1 um and 0.2 um from metal
           [2300, 0, 8400, 3000],      # longer than 5 um and 0.2 um from the first
           [9000, 0, 12000, 3000]]
    errors = tile_errors(bad, others, 1000, 1000, 5000, 420, 420)
    assert len(errors) >= 3


def test_fill_goes_in_as_database_fill_for_metal(striped_fill):
    kinds = {(record["record"], record["layer"]) for record in striped_fill["result"].records}
    for layer in METALS + TOP_METALS:
        assert ("fill", layer) in kinds
        assert ("gds_fill", layer) not in kinds


def test_fill_report_gives_each_layer_before_after_and_target(striped_fill):
    text = str(striped_fill["result"].report)
    for layer in METALS + TOP_METALS:
        assert layer in text


def test_fill_time_fits_its_budget(striped_fill):
    """The fill's budget is 3 minutes for a block of about 1.2 x 1.2 mm; this one is 1.7 x 1.3 mm."""
    assert striped_fill["seconds"] < 3 * 60 * 1.6


# Keep-outs of clock and setup-critical nets
def crowded_metal3(size_um=900, pitch_um=6):
    """Metal3 nets across the chip every 6 um: one clock net in the middle, the rest data.

    The same-layer keep-outs leave 1.8 um between them, so Metal3 cannot reach
    its target without entering the keep-outs of data nets.
    """
    from layouts import Layout

    size = size_um * 1000
    layout = Layout("spec_keepout", die=(0, 0, size, size))
    names = []
    count = size_um // pitch_um
    for index in range(count):
        y = index * pitch_um * 1000 + pitch_um * 500
        name = "clock_leaf" if index == count // 2 else f"data{index}"
        layout.net(name, kind="CLOCK" if name == "clock_leaf" else "SIGNAL").route(
            "Metal3", (1000, y), (size - 1000, y))
        names.append(name)
    return layout, names


def keep_out_reference(folder, names):
    from alruba_fin.timing import TimingViews
    from views import endpoint, view, write_views

    nets = {name: [0.3, 0.2, 200.0, f"U{index}/Y"] for index, name in enumerate(names)}
    ends = [endpoint(f"R{index}/D", 0.3, 0.2, data=[name], launch=["clock_leaf"],
                     capture=["clock_leaf"]) for index, name in enumerate(names)
            if name != "clock_leaf"]
    views = [view(mode, corner, 7.0, nets, ends) for mode in ("func", "pixout")
             for corner in ("slow", "fast")]
    return TimingViews.load(write_views(folder, views))


def liberty_corners():
    root = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    corners = []
    for name, role, lib in (("slow", "slow", "sg13g2_stdcell_slow_1p08V_125C.lib"),
                            ("fast", "fast", "sg13g2_stdcell_fast_1p32V_m40C.lib")):
        if not (root / lib).is_file():
            pytest.fail(f"Liberty file {root / lib} is missing")
        corners.append(types.SimpleNamespace(name=name, role=role, liberty=[str(root / lib)],
                                             spef="", rcx_rules="", rc="max" if role == "slow" else "min"))
    return corners


def closer_than(tiles, rects, distance):
    """Whether any tile comes closer than distance (nm) to any of the rectangles, or overlaps one."""
    tile_region = kdb.Region()
    for rect in tiles:
        tile_region.insert(kdb.Box(*rect))
    wires = kdb.Region()
    for rect in rects:
        wires.insert(kdb.Box(*rect))
    if not (tile_region & wires).is_empty():
        return True
    return not tile_region.separation_check(wires, distance).is_empty()


def test_clock_keep_out_is_never_narrowed(kit, workdir):
    from alruba_fin import fill
    from alruba_fin.context import Context, OpenRoad
    from alruba_fin.snapshot import load_snapshot

    layout, names = crowded_metal3()
    snapshot = load_snapshot(layout.write(workdir / "snapshot"))
    reference = keep_out_reference(workdir / "views", names)
    settings = types.SimpleNamespace(cell_gds=[cell_gds()], workers=4, corners=liberty_corners())
    context = Context(settings, kit, snapshot, reference, workdir, OpenRoad(workdir / "logs"),
                      time.monotonic() + 1800)
    result = fill.place_fill(context)
    tiles = fill_regions(result.records)
    clock = [shape[1:] for shape in snapshot.nets["clock_leaf"].shapes if shape[0] == "Metal3"]
    data = [shape[1:] for name in names if name != "clock_leaf"
            for shape in snapshot.nets[name].shapes if shape[0] == "Metal3"]

    same = int(fill.KEEP_OUT_UM * 1000)
    adjacent = int(fill.KEEP_OUT_ADJACENT_UM * 1000)
    assert not closer_than(tiles.get("Metal3", []), clock, same), "Metal3 fill in the clock keep-out"
    for layer in ("Metal2", "Metal4"):
        assert not closer_than(tiles.get(layer, []), clock, adjacent), \
            f"{layer} fill in the clock keep-out"
    assert closer_than(tiles.get("Metal3", []), data, same), \
        "Metal3 needs the data keep-outs narrowed, and none was"


def test_keep_out_check_sees_a_tile_inside():
    wire = [[0, 0, 100000, 200]]
    assert closer_than([[0, 1900, 5000, 6900]], wire, 2000)
    assert not closer_than([[0, 2200, 5000, 7200]], wire, 2000)
