"""The kit rule file as the core reads it."""

import shutil

import pytest

from alruba_fin.kit import KitError, load_kit

from test_vias_layouts import KIT


@pytest.fixture(scope="module")
def kit():
    return load_kit(KIT)


def test_cut_rules_in_database_units(kit):
    via2 = kit.cut("Via2")
    assert (via2.width, via2.space, via2.pitch) == (190, 220, 410)
    assert (via2.adjacent_space, via2.adjacent_cuts, via2.adjacent_within) == (290, 3, 311)
    assert (via2.array_space, via2.array_size) == (290, 4)
    assert (via2.enclosure_below, via2.enclosure_above, via2.endcap) == (5, 5, 50)
    assert kit.cut("Via1").enclosure_below == 10
    assert (via2.below, via2.above) == ("Metal2", "Metal3")
    assert via2.resistance_ohm == 20.0


def test_rule_names_for_reports(kit):
    via2 = kit.cut("Via2")
    assert via2.name("space") == "Vn.b"
    assert via2.name("array_space") == "Vn.b1"
    assert via2.name("adjacent_cuts") == "Via2 ADJACENTCUTS"
    assert kit.metal("Metal1").name("width") == "M1.a"


def test_spacing_table_takes_bounds_on_the_safe_side(kit):
    metal2 = kit.metal("Metal2")
    assert metal2.spacing(200, 0) == (210, "Mn.b")
    assert metal2.spacing(389, 5000) == (210, "Mn.b")
    assert metal2.spacing(390, 999) == (210, "Mn.b")
    assert metal2.spacing(390, 1000) == (240, "Mn.e")
    assert metal2.spacing(10000, 10000) == (600, "Mn.f")
    assert metal2.min_space == 210 and metal2.max_space == 600
    assert kit.metal("Metal1").spacing(300, 1000) == (220, "M1.e")
    assert kit.metal("Metal2").min_area == 144000


def test_density_and_fill_groups(kit):
    metal3 = kit.density("Metal3")
    assert (metal3.window, metal3.step) == (800000, 400000)
    assert (metal3.window_min, metal3.block_min, metal3.window_max, metal3.block_max) == (0.25, 0.35, 0.75, 0.60)
    assert metal3.names["window_min"] == "MFil.h" and metal3.names["block_min"] == "Mn.j"
    assert kit.density("TopMetal1").window is None and kit.density("TopMetal1").block_max == 0.70
    assert kit.density("Activ").names["window_max"] == "AFil.g3"
    assert kit.fill["metal"].space_to_metal == 420
    assert kit.fill["topmetal"].min_size == 5000
    assert kit.antenna["metal_cum_ratio"]["value"] == 200.0


def edited(tmp_path, old, new):
    path = tmp_path / "kit.toml"
    text = KIT.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))
    return path


def test_unchanged_copy_loads(tmp_path):
    path = tmp_path / "kit.toml"
    shutil.copy(KIT, path)
    assert load_kit(path).cut("Via3").pitch == 410


@pytest.mark.parametrize("old, new, message", [
    ('array_space = { value = 0.29, rule = "Vn.b1"', 'array_spacing = { value = 0.29, rule = "Vn.b1"',
     "cut.Via2.array_space"),
    ('name = "ihp-sg13g2"', 'name = "other-kit"', "is not ihp-sg13g2"),
    ('space_to_metal = { value = 0.42, rule = "MFil.c", source = "SG13G2 Layout Rules, 5.18 Metal(n=1-5):filler" }',
     'space_to_metal = { value = 0.42, rule = "MFil.c" }', "without rule name or source"),
    ("[metal.Metal3]", "[metal.Metal3x]", "joins a metal layer that has no rules"),
    ("spacing_prl = [0.0, 1.0, 10.0]", "spacing_prl = [0.0, 1.0]", "spacing table does not match"),
])
def test_faulty_kit_file_is_refused(tmp_path, old, new, message):
    with pytest.raises(KitError, match=message):
        load_kit(edited(tmp_path, old, new))


def test_missing_or_broken_file_is_refused(tmp_path):
    with pytest.raises(KitError, match="missing"):
        load_kit(tmp_path / "none.toml")
    (tmp_path / "bad.toml").write_text("[kit\nname=")
    with pytest.raises(KitError):
        load_kit(tmp_path / "bad.toml")
