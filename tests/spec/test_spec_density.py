"""Density windows on a generated layout larger than one window."""

import pytest

import density_check
import gds_cases
from conftest import KIT_FILE


@pytest.fixture(scope="module")
def kit():
    from alruba_fin.kit import load_kit
    return load_kit(KIT_FILE)


@pytest.fixture
def striped(workdir):
    """Metal4 at 28% on the left half and 26% on the right, 27% over the block."""
    return gds_cases.write_gds(workdir / "striped.gds", gds_cases.stripes())


def test_our_windows_step_and_reach_both_edges(striped):
    measured, chip = density_check.measure_gds(striped, layers=["Metal4"])
    boxes = sorted(window for window, _ in measured["Metal4"]["windows"])
    xs = sorted({box[0] for box in boxes})
    ys = sorted({box[1] for box in boxes})
    assert xs == [0, 400000, 800000, 900000]
    assert ys == [0, 400000, 500000]
    assert measured["Metal4"]["block"] == pytest.approx(0.27, abs=0.001)
    assert min(value for _, value in measured["Metal4"]["windows"]) == pytest.approx(0.26, abs=0.001)


def test_measurement_agrees_with_ours_window_by_window(kit, striped):
    from alruba_fin.density import measure_density

    ours, _ = density_check.measure_gds(striped, layers=["Metal4"])
    theirs = measure_density(striped, kit=kit)
    assert theirs.block("Metal4") == pytest.approx(ours["Metal4"]["block"], abs=1e-6)
    expected = {window: value for window, value in ours["Metal4"]["windows"]}
    found = {(w.box.left, w.box.bottom, w.box.right, w.box.top): w.density("Metal4")
             for w in theirs.windows}
    assert sorted(found) == sorted(expected), "the windows differ from the deck's"
    for window, value in expected.items():
        assert found[window] == pytest.approx(value, abs=1e-6), window


def test_edge_window_finds_a_short_strip(kit, workdir):
    """Only the right edge window sees a thin right strip; the stepped windows miss it."""
    shapes = [shape for shape in gds_cases.stripes(left_share=0.30, right_share=0.30)
              if shape[1] < 1500000]
    path = gds_cases.write_gds(workdir / "strip.gds", shapes)
    from alruba_fin.density import density_rules, measure_density

    measurement = measure_density(path, kit=kit)
    short = [(layer, window) for _, layer, window, _, _ in measurement.violations(density_rules(kit))
             if layer == "Metal4" and window is not None]
    assert short, "the window along the right edge is not checked"
    assert all(window.box.right == 1700000 for _, window in short)


def test_small_chip_has_no_window(workdir):
    """A chip smaller than a window is judged block-wide alone, as the deck does."""
    assert density_check.windows((0, 0, 150000, 150000), 800000, 400000) == []
