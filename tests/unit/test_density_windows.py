"""Density windows and measurement against the kit's density deck."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

import klayout.db as kdb
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import fill_layouts  # noqa: E402

from alruba_fin import density  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = ROOT / "kit" / "ihp-sg13g2.toml"


def corners(boxes):
    return sorted((box.left // 1000, box.bottom // 1000) for box in boxes)


def test_windows_step_from_lower_left_with_top_and_right_edges():
    windows = density.density_windows(kdb.Box(0, 0, 1150000, 1300000), 800000, 400000)
    assert corners(windows) == [(0, 0), (0, 400), (0, 500), (350, 0), (350, 400), (350, 500)]


def test_windows_that_fit_exactly_need_no_edge_windows():
    windows = density.density_windows(kdb.Box(0, 0, 1200000, 1200000), 800000, 400000)
    assert corners(windows) == [(0, 0), (0, 400), (400, 0), (400, 400)]


def test_chip_smaller_than_a_window_has_no_windows():
    assert density.density_windows(kdb.Box(0, 0, 600000, 900000), 800000, 400000) == []
    assert density.density_windows(kdb.Box(0, 0, 900000, 700000), 800000, 400000) == []


def test_windows_of_an_offset_chip():
    windows = density.density_windows(kdb.Box(100000, 50000, 1000000, 900000), 800000, 400000)
    assert corners(windows) == [(100, 50), (100, 100), (200, 50), (200, 100)]


def striped_gds(path, width_um=1150, height_um=1300):
    """Metal4 stripes whose density climbs from left to right, and a little Metal2 and TopMetal1."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("STRIPES")
    width, height = width_um * 1000, height_um * 1000
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, width, height))
    metal4 = top.shapes(layout.layer(50, 0))
    x = 0
    while x < width:
        share = 0.10 + 0.12 * x / width
        metal4.insert(kdb.Box(x, 0, x + 2000, height))
        x += int(2000 / share)
    metal2 = top.shapes(layout.layer(10, 0))
    for y in range(0, height - 3000, 7000):
        metal2.insert(kdb.Box(0, y, width // 2, y + 3000))
    top.shapes(layout.layer(126, 0)).insert(kdb.Box(100000, 100000, 400000, 300000))
    top.shapes(layout.layer(126, 22)).insert(kdb.Box(500000, 100000, 505000, 110000))
    layout.write(str(path))
    return path


def deck_figures(gds, folder):
    """Block densities from the deck's log and window densities from its report."""
    binary = shutil.which("klayout")
    if binary is None:
        pytest.fail("klayout is not on PATH, so the deck comparison cannot run")
    deck = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / \
        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
    if not deck.is_file():
        pytest.fail(f"density deck {deck} is missing")
    report = folder / "density.lyrdb"
    done = subprocess.run([binary, "-b", "-r", str(deck), "-rd", f"input={gds}",
                           "-rd", f"report={report}", "-rd", f"log={folder / 'density.log'}",
                           "-rd", "threads=2"], capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stdout[-2000:] + done.stderr[-2000:]
    blocks = {name: float(value) for name, value in
              re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%", done.stdout)}
    if len(blocks) < 9:
        pytest.fail(f"deck log has {len(blocks)} density lines")
    windows = {}
    for item in re.findall(r"<item>(.*?)</item>", report.read_text(), re.S):
        rule = re.search(r"<category>'?([^<']*)'?</category>", item).group(1)
        where = re.search(r"window_bbox_um\s*: \(([\d.]+),([\d.]+)\) - \(([\d.]+),([\d.]+)\)", item)
        ratio = re.search(r"ratio_percent\s*: ([\d.]+)", item)
        if where and ratio:
            windows[(rule, tuple(round(float(value)) for value in where.groups()))] = float(ratio.group(1))
    return blocks, windows


def compare(measured, blocks, windows, tolerance=0.001):
    """Differences between our measurement and the deck's figures, in percent."""
    faults = []
    for layer in density.LAYERS:
        ours = measured.block(layer) * 100
        if abs(ours - blocks[layer]) > tolerance + 0.005:
            faults.append(f"{layer} block {ours:.3f} against {blocks[layer]:.3f}")
    for (rule, box), value in windows.items():
        if rule != "M4Fil.h":
            continue
        found = [window for window in measured.windows
                 if tuple(round(v) for v in window.um(measured.dbu)) == box]
        if len(found) != 1:
            faults.append(f"deck window {box} not measured")
            continue
        ours = found[0].density("Metal4") * 100
        if abs(ours - value) > tolerance + 0.0005:
            faults.append(f"window {box} {ours:.4f} against {value:.4f}")
    return faults


def test_measurement_agrees_with_the_kit_deck(tmp_path):
    gds = striped_gds(tmp_path / "stripes.gds")
    blocks, windows = deck_figures(gds, tmp_path)
    measured = density.measure_density(gds, kit=KIT, threads=2)
    flagged = sorted(box for rule, box in windows if rule == "M4Fil.h")
    assert flagged == sorted(tuple(round(v) for v in window.um(measured.dbu))
                             for window in measured.windows)
    assert len(flagged) == 6
    assert compare(measured, blocks, windows) == []

    # The comparison itself catches a measurement that is off
    measured.area["Metal4"] *= 1.01
    measured.windows[0].metal["Metal4"] *= 1.01
    assert len(compare(measured, blocks, windows)) == 2


def test_cli_prints_block_and_worst_window(tmp_path):
    gds = striped_gds(tmp_path / "stripes.gds")
    done = subprocess.run([sys.executable, "-m", "alruba_fin.density", str(gds), "--threads", "2"],
                          capture_output=True, text=True, cwd=ROOT, timeout=120)
    line = next(line for line in done.stdout.splitlines() if line.startswith("Metal4"))
    block, worst = map(float, line.split()[1:3])
    assert 15.0 < block < 17.0 and worst < block
    assert "violation MFil.h Metal4" in done.stdout
    # a layer under its minimum fails the command
    assert done.returncode == 1, done.stderr
    assert "density violations" in done.stderr


@pytest.mark.parametrize("content", [None, b"not a gds file"])
def test_cli_fails_on_a_file_it_cannot_read(tmp_path, content):
    path = tmp_path / "broken.gds"
    if content is not None:
        path.write_bytes(content)
    done = subprocess.run([sys.executable, "-m", "alruba_fin.density", str(path)],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert done.returncode == 2
    assert done.stdout == ""
    assert "error:" in done.stderr


def test_cli_fails_on_a_kit_without_density_rules(tmp_path):
    gds = striped_gds(tmp_path / "stripes.gds", 200, 200)
    kit = tmp_path / "kit.toml"
    kit.write_text('[kit]\nname = "ihp-sg13g2"\n')
    done = subprocess.run([sys.executable, "-m", "alruba_fin.density", str(gds), "--kit", str(kit)],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert done.returncode == 2 and "no density group" in done.stderr


def test_chip_is_the_pr_boundary_when_there_is_one():
    layout = kdb.Layout()
    top = layout.create_cell("TOP")
    top.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 100000, 50000))
    top.shapes(layout.layer(189, 0)).insert(kdb.Box(0, 0, 100000, 100000))
    top.shapes(layout.layer(8, 0)).insert(kdb.Box(150000, 0, 160000, 10000))
    measured = density.measure(layout, top, layers=["Metal1"], threads=1)
    assert measured.source == "prBoundary"
    assert measured.chip_area == 100000 * 100000
    assert measured.block("Metal1") == pytest.approx((5e9 + 1e8) / 1e10)


def test_slits_are_cut_out_and_fill_counts():
    layout = kdb.Layout()
    top = layout.create_cell("TOP")
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, 100000, 100000))
    top.shapes(layout.layer(30, 0)).insert(kdb.Box(0, 0, 40000, 40000))
    top.shapes(layout.layer(30, 24)).insert(kdb.Box(10000, 10000, 20000, 20000))
    top.shapes(layout.layer(30, 22)).insert(kdb.Box(50000, 50000, 60000, 60000))
    top.shapes(layout.layer(30, 22)).insert(kdb.Box(55000, 55000, 65000, 65000))
    measured = density.measure(layout, top, layers=["Metal3"], threads=1)
    assert measured.area["Metal3"] == 1600e6 - 100e6 + 175e6


def test_snapshot_layout_places_flipped_cells_like_the_flow(tmp_path):
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    block = fill_layouts.Block("orient", 40, 40)
    block.place("a", "fl_logic", 1000, 10000, "R0")
    block.place("b", "fl_logic", 10000, 10000, "MX")
    block.place("c", "fl_logic", 20000, 10000, "MY")
    block.place("d", "fl_logic", 30000, 10000, "R180")
    built = density.SnapshotLayout(block.snapshot(), [gds])
    pin = kdb.Box(600, 1000, 900, 2800)
    width, height = 2880, 3780
    expected = [pin.moved(1000, 10000),
                kdb.Box(10000 + 600, 10000 + height - 2800, 10000 + 900, 10000 + height - 1000),
                kdb.Box(20000 + width - 900, 10000 + 1000, 20000 + width - 600, 10000 + 2800),
                kdb.Box(30000 + width - 900, 10000 + height - 2800, 30000 + width - 600,
                        10000 + height - 1000)]
    metal1 = kdb.Region(built.top.begin_shapes_rec(built.layout.find_layer(8, 0)))
    for box in expected:
        assert (kdb.Region(box) - metal1).is_empty(), box
    assert built.measure(layers=["Metal1"]).chip == kdb.Box(0, 0, 40000, 40000)


def test_snapshot_layout_refuses_a_master_without_gds(tmp_path):
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    block = fill_layouts.Block("missing", 20, 20)
    block.masters["ghost"] = dict(block.masters["fl_spacer"])
    block.place("g", "ghost", 0, 0)
    with pytest.raises(density.DensityError, match="ghost"):
        density.SnapshotLayout(block.snapshot(), [gds])


def test_macros_measured_once_give_the_flat_figures(tmp_path):
    gds = fill_layouts.write_cell_gds(tmp_path / "cells.gds")
    block = fill_layouts.Block("macros", 900, 850)
    block.place("m0", "fl_macro", 10000, 10000, "R0")
    block.place("m1", "fl_macro", 700000, 600000, "MX")
    block.place("m2", "fl_macro", 380000, 700000, "R180")
    block.rows(200000, 100000, 600000, 300000)
    block.stripes("Metal2", 0.2, 1.0)
    block.stripes("Metal5", 0.1, 2.0)
    block.wire("pin", "Metal3", 0, 20000, 900000, 23000)
    built = density.SnapshotLayout(block.snapshot(), [gds])
    rules = density.density_rules(KIT)
    bins = density.Bins.over(kdb.Box(0, 0, 900000, 850000), 100000)
    extra = {"Metal4": kdb.Region(kdb.Box(705000, 605000, 720000, 640000))}
    once = built.measure(rules, bins=bins, extra=extra)
    flat = density.measure(built.layout, built.top, rules, bins=bins, extra=extra, macros=set())
    assert len(built.macro_cells()) == 1 and len(once.windows) == 4
    outlines = [kdb.Box(10000, 10000, 110000, 90000), kdb.Box(700000, 600000, 800000, 680000),
                kdb.Box(380000, 700000, 480000, 780000)]
    for layer in density.LAYERS:
        assert once.area[layer] == pytest.approx(flat.area[layer], rel=1e-9, abs=1), layer
        for ours, theirs in zip(once.windows, flat.windows):
            assert ours.metal[layer] == pytest.approx(theirs.metal[layer], rel=1e-9, abs=1), layer
        # Bins share a macro's metal evenly, and the others are exact
        assert sum(once.bin_metal[layer]) == pytest.approx(once.area[layer], rel=1e-9, abs=1)
        for box, ours, theirs in zip(once.bin_boxes, once.bin_metal[layer], flat.bin_metal[layer]):
            if not any(box.overlaps(outline) for outline in outlines):
                assert ours == pytest.approx(theirs, abs=1), (layer, box)
