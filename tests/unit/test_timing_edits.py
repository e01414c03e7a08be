import json

import pytest

from alruba_fin import timing

CUT = [-95, -95, 95, 95]


def snapshot():
    """Net a runs along Metal3 (x) from the east and drops through a Via2 at (5000, 100) onto Metal2 going south."""
    wire = [["PATH", "Metal3", "ROUTED"], ["POINT", 10000, 100], ["POINT", 5000, 100], ["TECH_VIA", "Via2_1"],
            ["POINT", 5000, -3000]]
    shapes = [["Metal3", 4900, 0, 10100, 200], ["Metal2", 4900, -3100, 5100, 200], ["Via2", 4905, 5, 5095, 195]]
    nets = {"a": {"name": "a", "type": "SIGNAL", "terms": [], "wire": wire, "shapes": shapes}}
    vias = {"Via2_1": {"name": "Via2_1", "kind": "tech", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
                       "cuts": 1, "shapes": [["Via2", *CUT], ["Metal2", -100, -100, 100, 100],
                                             ["Metal3", -100, -100, 100, 100]]}}
    layers = [{"name": name, "type": "ROUTING", "width": 200} for name in timing.METAL_ORDER[:5]]
    return {"nets": nets, "vias": vias, "meta": {"dbu_per_micron": 1000, "layers": layers}}


def via_record(direction_shapes):
    return {"record": "via", "net": "a", "at": [5000, 100], "old": "Via2_1", "direction": "E",
            "new": {"name": "double", "cut_layer": "Via2", "bottom": "Metal2", "top": "Metal3",
                    "shapes": [["Via2", *CUT], *direction_shapes]}}


def test_second_cut_along_the_upper_wire_is_a_stub_below(monkeypatch):
    """The review's L-shaped Via2: the cut lies on the Metal3 wire and extends Metal2 the wrong way."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", True)
    record = via_record([["Via2", 315, -95, 505, 95], ["Metal2", -100, -100, 510, 100],
                         ["Metal3", -100, -100, 510, 100]])
    edit, = timing.record_edits([record], snapshot())
    assert edit.kind == "stub"
    assert edit.ohms == {"a": pytest.approx(-10.0)}
    # 0.41 x 0.2 um of Metal2 off the wire, at the all-metal view's charge per area
    assert edit.caps["a"] == pytest.approx(0.41 * 0.2 * timing.ENCLOSURE_CAP_FF_PER_UM2["Metal2"], rel=0.05)


def test_stub_of_a_second_cut_is_free_where_the_guard_cannot_see_via_metal(monkeypatch):
    """Without the all-metal view the stub is charged only its lower resistance."""
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    record = via_record([["Via2", 315, -95, 505, 95], ["Metal2", -100, -100, 510, 100],
                         ["Metal3", -100, -100, 510, 100]])
    edit, = timing.record_edits([record], snapshot())
    assert edit.kind == "stub"
    assert edit.caps == {}
    assert edit.ohms == {"a": pytest.approx(-10.0)}


def test_second_cut_covered_by_both_wires_is_a_plain_cut():
    record = via_record([["Via2", -95, -505, 95, -315], ["Metal2", -100, -510, 100, 100],
                         ["Metal3", -100, -100, 100, 100]])
    edit, = timing.record_edits([record], snapshot())
    assert edit.kind == "cut"
    assert edit.caps == {}


def test_fill_is_charged_to_the_nets_beside_it():
    records = [{"record": "fill", "layer": "Metal3",
                "rects": [[6000, 700, 8000, 1700], [50000, 50000, 51000, 51000]]},
               {"record": "fill", "layer": "Metal4", "rects": [[6100, -500, 7100, 500]]}]
    edits = timing.record_edits(records, snapshot())
    assert [(edit.kind, edit.record, edit.part) for edit in edits] == [("fill", 0, 0), ("fill", 1, 0)]
    side = timing.FILL_SIDE * 2.0 / 0.5
    plate = timing.FILL_OVERLAP * 1.0 * 0.2
    assert edits[0].caps["a"] == pytest.approx(side)
    assert edits[1].caps["a"] == pytest.approx(plate)
    assert timing.record_edits(records, snapshot(), nets_of_interest=set()) == []


def test_jumper_adds_its_upper_metal_and_two_cuts():
    jumper = [["PATH", "Metal3", "ROUTED"], ["POINT", 0, 100], ["POINT", 1000, 100], ["TECH_VIA", "Via3_1"],
              ["POINT", 1000, 100], ["POINT", 4000, 100], ["TECH_VIA", "Via3_1"], ["POINT", 4000, 100],
              ["POINT", 5000, 100], ["TECH_VIA", "Via2_1"], ["POINT", 5000, 3000]]
    shot = snapshot()
    shot["vias"]["Via3_1"] = {"kind": "tech", "cut_layer": "Via3", "bottom": "Metal3", "top": "Metal4", "cuts": 1}
    edit, = timing.record_edits([{"record": "wiring", "net": "a", "reason": "jumper", "wire": jumper}], shot)
    assert edit.kind == "jumper"
    assert edit.ohms["a"] == pytest.approx(40.0)
    expected = 3.0 * timing.WIRE_CAP_FF_PER_UM["Metal4"] - 3.0 * timing.WIRE_CAP_FF_PER_UM["Metal3"]
    assert edit.caps["a"] == pytest.approx(max(expected, 0.0))


def test_wire_lengths_follow_layers_through_vias():
    vias = {"V": {"bottom": "Metal1", "top": "Metal2"}}
    lengths, count = timing.wire_lengths([["PATH", "Metal1", "ROUTED"], ["POINT", 0, 0], ["POINT", 300, 0],
                                          ["VIA", "V"], ["POINT", 300, 700], ["JUNCTION", 0, "Metal1", "ROUTED"],
                                          ["POINT", 0, 0], ["POINT", 0, 50]], vias)
    assert lengths == {"Metal1": 350, "Metal2": 700}
    assert count == 1


def test_view_file_without_endpoints_fails(tmp_path):
    good = {"view": "func-slow", "mode": "func", "corner": "slow", "period_ns": 7.0, "setup_wns_ns": 0,
            "setup_tns_ns": 0, "hold_wns_ns": 0, "hold_tns_ns": 0, "setup_worst_ns": 0.3, "hold_worst_ns": None,
            "nets": {"a": [0.3, None, 2.0, "u/Y"]},
            "endpoints": [["r/D", 0.3, None, {"setup": {"data": ["a"], "launch": [], "capture": []}}]]}
    (tmp_path / "func-slow.json").write_text(json.dumps(good))
    views = timing.TimingViews.load(tmp_path)
    assert views["func-slow"].hold_worst_ns == float("inf")
    assert views.setup_critical() == {"a"}
    assert views.setup_critical(0.01) == set()
    assert views.net_slack("a") == (0.3, float("inf"))
    del good["endpoints"]
    (tmp_path / "func-slow.json").write_text(json.dumps(good))
    with pytest.raises(timing.StepError):
        timing.TimingViews.load(tmp_path)
    with pytest.raises(timing.StepError):
        timing.TimingViews.load(tmp_path / "absent")
