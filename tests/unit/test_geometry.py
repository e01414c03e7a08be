"""Rectangle helpers and the bucketed shape index."""

import math
import random

import pytest

from alruba_fin.geometry import (GridIndex, Rect, bbox, contains, distance, gaps, intersection, neck, overlaps,
                                 run_length, subtract, touches, uncovered)


def test_gaps_and_distance():
    a = Rect(0, 0, 100, 100)
    assert gaps(a, Rect(150, 0, 200, 100)) == (50, 0)
    assert gaps(a, Rect(130, 140, 200, 200)) == (30, 40)
    assert distance(a, Rect(130, 140, 200, 200)) == 50
    assert distance(a, Rect(50, 50, 60, 60)) == 0


def test_overlap_and_touch():
    a = Rect(0, 0, 100, 100)
    assert touches(a, Rect(100, 0, 200, 100)) and not overlaps(a, Rect(100, 0, 200, 100))
    assert touches(a, Rect(100, 100, 200, 200))
    assert overlaps(a, Rect(99, 99, 200, 200))
    assert not touches(a, Rect(101, 0, 200, 100))
    assert contains(a, Rect(10, 10, 20, 20)) and not contains(Rect(10, 10, 20, 20), a)
    assert intersection(a, Rect(50, 50, 150, 150)) == Rect(50, 50, 100, 100)
    assert intersection(a, Rect(150, 150, 200, 200)) is None


def test_run_length_follows_the_gap():
    a = Rect(0, 0, 1000, 200)
    assert run_length(a, Rect(200, 400, 700, 600)) == 500
    assert run_length(a, Rect(1200, 100, 1500, 900)) == 100
    assert run_length(a, Rect(1200, 300, 1500, 900)) == 0


def test_neck_of_touching_rectangles():
    pad = Rect(-145, -105, 145, 105)
    # A stretched pad spans the old one: no neck
    assert neck(pad, Rect(145, -105, 555, 105)) is None
    # A wire through the middle: a cross, no neck
    assert neck(Rect(-100, -1000, 100, 1000), pad) is None
    # Staggered rectangles meet in a corner region
    assert neck(Rect(0, 0, 200, 200), Rect(150, 150, 400, 400)) == pytest.approx(math.hypot(50, 50))
    # Abutting with a short common edge
    assert neck(Rect(0, 0, 200, 200), Rect(200, 150, 400, 400)) == 50


def test_subtract_and_uncovered():
    rect = Rect(0, 0, 100, 100)
    parts = subtract(rect, Rect(25, 25, 75, 75))
    assert sum(part.area for part in parts) == 100 * 100 - 50 * 50
    assert subtract(rect, Rect(200, 200, 300, 300)) == [rect]
    assert uncovered(rect, [Rect(0, 0, 100, 60), Rect(0, 50, 40, 100)]) == [Rect(40, 60, 100, 100)]
    assert uncovered(rect, [Rect(-10, -10, 110, 110)]) == []


def test_bbox_and_grow():
    assert bbox(Rect(0, 0, 10, 10), Rect(-5, 3, 4, 20)) == Rect(-5, 0, 10, 20)
    assert Rect(0, 0, 10, 10).grown(5) == Rect(-5, -5, 15, 15)
    with pytest.raises(ValueError):
        Rect.of([10, 0, 0, 10])


def test_index_query_matches_a_full_scan():
    generator = random.Random(7)
    index = GridIndex(bucket=1000)
    shapes = []
    for number in range(3000):
        layer = generator.choice(["Metal1", "Metal2"])
        x, y = generator.randint(-5000, 50000), generator.randint(-5000, 50000)
        if number % 10 == 0:
            width, height = generator.randint(100, 30000), 200
        else:
            width, height = generator.randint(100, 900), generator.randint(100, 900)
        rect = Rect(x, y, x + width, y + height)
        shapes.append((layer, rect))
        index.add(layer, rect, owner=number)
    for _ in range(300):
        layer = generator.choice(["Metal1", "Metal2"])
        x, y = generator.randint(-6000, 50000), generator.randint(-6000, 50000)
        box = Rect(x, y, x + generator.randint(0, 3000), y + generator.randint(0, 3000))
        margin = generator.randint(0, 800)
        grown = box.grown(margin)
        expected = [number for number, (other_layer, rect) in enumerate(shapes)
                    if other_layer == layer and touches(rect, grown)]
        assert index.query(layer, box, margin) == expected


def test_index_keeps_owner_and_kind():
    index = GridIndex()
    number = index.add("Via2", (0, 0, 190, 190), owner="n1", kind="cut")
    assert index.shape(number) == ("Via2", Rect(0, 0, 190, 190), "n1", "cut")
    assert index.query("Via3", (0, 0, 190, 190)) == []
    assert len(index) == 1
