"""The rule engine against the router's own checker on the routed development block.

Every second cut that the tool takes must leave the checker's markers as R0
has them, and candidates that the engine refuses must draw markers where
they are forced in.
"""

import collections
import os
import re

import pytest

pytestmark = pytest.mark.needs_openroad

from alruba_fin import changes
from alruba_fin.kit import load_kit
from alruba_fin.snapshot import load_snapshot
from alruba_fin.vias import ViaChoice

from test_count_vias import APPLY, DEV, ROOT, openroad, snapshot, work  # noqa: F401
from test_vias import NoLimit

CHECK = """
read_db $::env(CHECKED_DB)
drt::check_drc -output_file $::env(CHECK_REPORT) -marker_name unit
puts "MARKERS [[[ord::get_db_block] findMarkerCategory unit] getMarkerCount]"
"""
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: .*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def markers(folder, database):
    script = folder / "check.tcl"
    script.write_text(CHECK)
    report = folder / f"{database.parent.name}.rpt"
    os.environ["CHECKED_DB"], os.environ["CHECK_REPORT"] = str(database), str(report)
    result = openroad(script, tcl=True)
    found = re.search(r"MARKERS (\d+)", result.stdout)
    assert result.returncode == 0 and found, result.stdout + result.stderr
    items = MARKER.findall(report.read_text()) if report.exists() else []
    assert len(items) == int(found.group(1))
    return [(kind, (float(x1) + float(x2)) * 500, (float(y1) + float(y2)) * 500) for kind, x1, y1, x2, y2 in items]


def replay(folder, name, snap, records):
    path = folder / f"{name}.jsonl"
    head = changes.header(snap.meta["block"], snap.meta["fingerprint"], snap.meta["dbu_per_micron"])
    changes.write_changes(path, head, records)
    result = openroad(APPLY, path, DEV, folder / name)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / name / "6_final.odb"


@pytest.fixture(scope="module")
def choice(snapshot):  # noqa: F811
    kit = load_kit(ROOT / "kit" / "ihp-sg13g2.toml")
    snap = load_snapshot(snapshot)
    return snap, ViaChoice(kit, snap, {"workers": 4}, antenna=NoLimit(), styles=True).run()


def test_second_cuts_of_the_tool_add_no_marker(work, choice):  # noqa: F811
    snap, result = choice
    assert len(result.records()) > 1000
    before = markers(work, DEV)
    after = markers(work, replay(work, "tool", snap, result.records()))
    assert collections.Counter(kind for kind, _, _ in after) == collections.Counter(kind for kind, _, _ in before)


def test_refused_candidates_draw_markers(work, choice):  # noqa: F811
    snap, result = choice
    picked, places = {}, []
    for number, block in sorted(result.blocks.items()):
        candidate = result.full(number)
        via = candidate.via
        if block.rule == "die area" or len(picked.setdefault(block.rule, [])) >= 3:
            continue
        if any(abs(via.x - x) < 15000 and abs(via.y - y) < 15000 for x, y in places):
            continue
        picked[block.rule].append(candidate)
        places.append((via.x, via.y))
    records = []
    for candidate in (c for group in picked.values() for c in group):
        via = candidate.via
        name, shapes = candidate.new_via()
        records.append(changes.via_record(via.net, (via.x, via.y), via.name, candidate.direction, name,
                                          via.cut_layer, via.bottom, via.top, shapes))
    assert {"M1.b", "Mn.b", "V1.b"} <= set(picked)
    found = markers(work, replay(work, "planted", snap, records))
    for x, y in places:
        assert any(abs(mx - x) + abs(my - y) < 3000 for _, mx, my in found), f"no marker near ({x}, {y})"
