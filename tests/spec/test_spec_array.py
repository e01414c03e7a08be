"""The via array rule (Vn.b1) on planted cut clusters."""

import pytest

import spec_drc
from conftest import KIT_FILE


@pytest.fixture(scope="module")
def via2():
    from alruba_fin.kit import load_kit
    return load_kit(KIT_FILE).cut("Via2")


def cluster(rows, columns, space_x, space_y, x0=20000, y0=20000):
    return [(x0 + column * (190 + space_x), y0 + row * (190 + space_y),
             x0 + column * (190 + space_x) + 190, y0 + row * (190 + space_y) + 190)
            for row in range(rows) for column in range(columns)]


def flagged(via2, boxes):
    from alruba_fin.rules import array_breach, region_boxes
    return region_boxes(array_breach(via2, boxes))


def test_planted_4x4_cluster_at_0_22_is_flagged(via2):
    boxes = cluster(4, 4, 220, 220)
    assert flagged(via2, boxes), "a 4 x 4 Via2 cluster at 0.22 um passes the array rule"


def test_larger_planted_cluster_is_flagged(via2):
    assert flagged(via2, cluster(5, 6, 220, 230))


@pytest.mark.parametrize("rows, columns, space_x, space_y", [
    (3, 4, 220, 220),   # three rows are not an array
    (4, 3, 220, 220),
    (4, 4, 290, 220),   # the array space in one direction is enough
    (4, 4, 220, 300),
    (1, 2, 220, 220),   # an ordinary double via
])
def test_legal_clusters_pass(via2, rows, columns, space_x, space_y):
    assert not flagged(via2, cluster(rows, columns, space_x, space_y))


def test_new_cut_completing_an_array_is_seen(via2):
    from alruba_fin.rules import new_array_breaches

    boxes = cluster(4, 4, 220, 220)
    existing, added = boxes[:-1], boxes[-1:]
    assert not flagged(via2, existing)
    assert new_array_breaches(via2, existing, added)


def test_our_array_check_agrees():
    """Our own reading of the deck's rule gives the same verdicts (and fails where it must)."""
    assert spec_drc.array_errors(cluster(4, 4, 220, 220))
    assert not spec_drc.array_errors(cluster(3, 4, 220, 220))
    assert not spec_drc.array_errors(cluster(4, 4, 320, 220))
