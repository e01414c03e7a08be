"""The Via2 array passes the rule engine's set rules, and a denser one does not."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import via_array  # noqa: E402
from alruba_fin import rules  # noqa: E402
from alruba_fin.kit import load_kit  # noqa: E402


def via2():
    return load_kit(ROOT / "kit" / "ihp-sg13g2.toml").cut("Via2")


def closest_space(boxes):
    return min(max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
               for index, box in enumerate(boxes) for other in boxes[index + 1:])


def test_array_is_legal():
    boxes = via_array.cut_boxes()
    assert closest_space(boxes) >= via2().space
    assert rules.region_boxes(rules.array_breach(via2(), boxes)) == []


def test_array_at_cut_space_is_flagged(monkeypatch):
    # Every pair keeps the plain cut space here, so only the array rule sees it.
    monkeypatch.setattr(via_array, "SPACE_NM", via2().space)
    boxes = via_array.cut_boxes()
    assert closest_space(boxes) == via2().space
    assert rules.region_boxes(rules.array_breach(via2(), boxes)) != []
