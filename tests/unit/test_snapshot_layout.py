"""Wire geometry, orientations, fingerprint and connectivity of the shared layout helpers."""

import pytest

from alruba_fin.odb import layout

WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200}
VIAS = {"Via1_YY": {"kind": "tech", "cut_layer": "Via1", "bottom": "Metal1", "top": "Metal2",
                    "cuts": 1, "shapes": [["Metal1", -105, -145, 105, 145],
                                          ["Via1", -95, -95, 95, 95],
                                          ["Metal2", -100, -145, 100, 145]]}}
NEIGHBOURS = {"Via1": ("Metal1", "Metal2")}


def geometry():
    return layout.WireGeometry(WIDTHS, VIAS, {"WIDE": {"Metal2": 400}})


def test_segment_takes_half_width_extension():
    shapes = geometry().shapes([["PATH", "Metal2", "ROUTED"], ["POINT", 1000, 1000],
                                ["POINT", 1000, 3000]])
    assert shapes == [["Metal2", 900, 900, 1100, 3100]]


def test_point_extension_replaces_default():
    shapes = geometry().shapes([["PATH", "Metal3", "ROUTED"], ["POINT_EXT", 1000, 500, 0],
                                ["POINT_EXT", 4000, 500, 50]])
    assert shapes == [["Metal3", 1000, 400, 4050, 600]]


def test_via_changes_layer_and_is_listed():
    walked_shapes, vias = geometry().walk([
        ["PATH", "Metal1", "ROUTED"], ["POINT", 500, 500], ["TECH_VIA", "Via1_YY"],
        ["POINT", 500, 2500]])
    assert ["Via1", 405, 405, 595, 595] in walked_shapes
    assert ["Metal2", 400, 400, 600, 2600] in walked_shapes
    assert vias == [{"op": 2, "name": "Via1_YY", "x": 500, "y": 500, "cut_layer": "Via1",
                     "cuts": 1}]


def test_repeated_point_gives_a_square_patch():
    shapes = geometry().shapes([["PATH", "Metal2", "ROUTED"], ["POINT", 0, 0],
                                ["POINT", 0, 1000], ["POINT", 0, 1000]])
    assert shapes == [["Metal2", -100, -100, 100, 1100], ["Metal2", -100, 900, 100, 1100]]


def test_rect_patch_is_relative_to_last_point():
    shapes = geometry().shapes([["PATH", "Metal2", "ROUTED"], ["POINT", 2000, 2000],
                                ["RECT", -100, -570, 100, 0]])
    assert shapes == [["Metal2", 1900, 1430, 2100, 2000]]


def test_rule_width_is_used():
    shapes = geometry().shapes([["PATH", "Metal2", "ROUTED"], ["RULE", "WIDE"],
                                ["POINT", 0, 0], ["POINT", 0, 1000]])
    assert shapes == [["Metal2", -200, -200, 200, 1200]]


def test_diagonal_segment_is_refused():
    with pytest.raises(ValueError):
        geometry().shapes([["PATH", "Metal2", "ROUTED"], ["POINT", 0, 0], ["POINT", 10, 10]])


def test_via_positions_follow_junction_points():
    operations = [["PATH", "Metal1", "ROUTED"], ["POINT", 10, 20], ["TECH_VIA", "Via1_YY"],
                  ["JUNCTION", 2, "Metal1", "ROUTED"], ["POINT", 10, 20], ["POINT", 90, 20],
                  ["TECH_VIA", "Via1_YY"]]
    assert layout.via_positions(operations) == [(2, "Via1_YY", 10, 20), (6, "Via1_YY", 90, 20)]
    assert layout.path_wire_type(operations, 6) == "ROUTED"


@pytest.mark.parametrize("orient, expected", [
    ("R0", [100, 200, 1540, 3980]), ("MX", [100, -3580, 1540, 200]),
    ("MY", [-1340, 200, 100, 3980]), ("R180", [-1340, -3580, 100, 200]),
    ("R90", [-3680, 200, 100, 1640]), ("MXR90", [100, 200, 3880, 1640])])
def test_orientations(orient, expected):
    assert layout.transform_rect(orient, (100, 200), [0, 0, 1440, 3780]) == expected


def test_fingerprint_is_order_free_and_sensitive():
    insts = [("b", "m", [0, 0], "R0", "PLACED"), ("a", "m", [480, 0], "MX", "PLACED")]
    nets = [("n2", "SIGNAL", [["PATH", "Metal2", "ROUTED"]]), ("n1", "CLOCK", [])]
    first = layout.fingerprint("blk", [0, 0, 10, 10], insts, nets, [["Metal5", 0, 0, 5, 5]])
    again = layout.fingerprint("blk", [0, 0, 10, 10], insts[::-1], nets[::-1],
                               [["Metal5", 0, 0, 5, 5]])
    assert first == again and first.startswith("sha256:")
    moved = [("b", "m", [0, 0], "R0", "PLACED"), ("a", "m", [960, 0], "MX", "PLACED")]
    assert layout.fingerprint("blk", [0, 0, 10, 10], moved, nets, [["Metal5", 0, 0, 5, 5]]) != first
    assert layout.fingerprint("blk", [0, 0, 10, 10], insts, nets, []) != first


def test_open_terms_joined_through_a_via():
    wire = geometry().shapes([["PATH", "Metal1", "ROUTED"], ["POINT", 500, 500],
                              ["TECH_VIA", "Via1_YY"], ["POINT", 500, 3000]])
    terms = {("a", "A"): [["Metal1", 400, 400, 600, 600]],
             ("b", "B"): [["Metal2", 450, 2900, 550, 3500]]}
    assert layout.open_terms(wire, terms, NEIGHBOURS) == []


def test_open_terms_finds_the_pin_left_out():
    wire = geometry().shapes([["PATH", "Metal2", "ROUTED"], ["POINT", 500, 500],
                              ["POINT", 500, 3000]])
    terms = {("a", "A"): [["Metal2", 400, 400, 600, 600]],
             ("b", "B"): [["Metal2", 450, 2900, 550, 3500]],
             ("c", "C"): [["Metal1", 400, 400, 600, 600]]}
    assert layout.open_terms(wire, terms, NEIGHBOURS) == [("c", "C")]
