"""The kit rule file against the technology LEF and the plan's rule tables."""

import copy
import os
import pathlib
import re
import tomllib

import pytest

from conftest import KIT_FILE

CUTS = ["Via1", "Via2", "Via3", "Via4"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_KEYS = ["width", "space", "adjacent_space", "adjacent_cuts", "adjacent_within",
            "array_space", "enclosure_below", "enclosure_above", "endcap",
            "resistance_ohm", "pitch"]
METAL_KEYS = ["direction", "width", "min_area_um2", "spacing_widths", "spacing_prl", "spacing"]
DENSITY_KEYS = ["window_um", "step_um", "window_min", "window_max", "block_min", "block_max"]


def value(entry):
    return entry["value"] if isinstance(entry, dict) else entry


@pytest.fixture(scope="module")
def kit():
    if not KIT_FILE.is_file():
        pytest.fail(f"{KIT_FILE} is missing")
    with open(KIT_FILE, "rb") as handle:
        return tomllib.load(handle)


def tech_lef_path():
    root = os.environ.get("PDK_ROOT")
    if not root:
        pytest.fail("PDK_ROOT is not set, so the technology LEF cannot be read")
    path = pathlib.Path(root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    if not path.is_file():
        pytest.fail(f"technology LEF {path} is missing")
    return path


@pytest.fixture(scope="module")
def lef_layers():
    """LAYER blocks of the technology LEF as lists of statements."""
    text = tech_lef_path().read_text()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        statements = [" ".join(part.split()) for part in match.group(2).split(";")]
        layers[match.group(1)] = [statement for statement in statements
                                  if statement and not statement.startswith("#")]
    for name in CUTS + METALS:
        if name not in layers:
            pytest.fail(f"technology LEF has no LAYER {name}")
    return layers


def cut_width(lef_layers, cut):
    """WIDTH of the cut layer, or the cut of its single-cut via where WIDTH is left out."""
    widths = [item for item in lef_layers[cut] if item.split()[0] == "WIDTH"]
    if widths:
        return float(widths[0].split()[1])
    text = tech_lef_path().read_text()
    match = re.search(rf"^Via\s+{cut}_XX\b.*?LAYER\s+{cut}\s*;\s*RECT\s+(\S+)\s+\S+\s+(\S+)",
                      text, re.M | re.S)
    if not match:
        pytest.fail(f"technology LEF has neither WIDTH nor via {cut}_XX for {cut}")
    return round(float(match.group(2)) - float(match.group(1)), 4)


def statement(lef_layers, layer, keyword):
    found = [item for item in lef_layers[layer] if item.split()[0] == keyword]
    if not found:
        pytest.fail(f"technology LEF layer {layer} has no {keyword} statement")
    return found


# Groups and keys of the specification
def check_groups(kit):
    missing = []
    for cut in CUTS:
        missing += [f"cut.{cut}.{key}" for key in CUT_KEYS if key not in kit["cut"].get(cut, {})]
    for metal in METALS:
        missing += [f"metal.{metal}.{key}" for key in METAL_KEYS
                    if key not in kit["metal"].get(metal, {})]
    for layer in METALS + ["Activ"]:
        missing += [f"density.{layer}.{key}" for key in DENSITY_KEYS
                    if key not in kit["density"].get(layer, {})]
    for layer in ["TopMetal1", "TopMetal2", "GatPoly"]:
        if "block_min" not in kit["density"].get(layer, {}):
            missing.append(f"density.{layer}.block_min")
    for key in ["metal_cum_ratio", "cut_ratio", "metal_diff_pwl", "cut_diff_pwl",
                "diode_cell", "diode_sites", "jumper_margin"]:
        if key not in kit.get("antenna", {}):
            missing.append(f"antenna.{key}")
    for group in ["metal", "topmetal"]:
        if group not in kit.get("fill", {}):
            missing.append(f"fill.{group}")
    assert not missing, f"kit rule file lacks {missing}"


def check_sources(kit):
    bad = []

    def walk(table, path):
        for key, item in table.items():
            if isinstance(item, dict) and "value" in item:
                if "rule" not in item or not str(item.get("source", "")).strip():
                    bad.append(".".join(path + [key]))
            elif isinstance(item, dict):
                walk(item, path + [key])

    for group in ["cut", "metal", "antenna", "density", "fill"]:
        walk(kit[group], [group])
    assert not bad, f"rules without rule name or source: {bad}"


# Values against the technology LEF
def check_cut(kit, lef_layers, cut):
    rules = kit["cut"][cut]
    width = cut_width(lef_layers, cut)
    spacings = statement(lef_layers, cut, "SPACING")
    plain = [item for item in spacings if len(item.split()) == 2]
    adjacent = [item for item in spacings if "ADJACENTCUTS" in item]
    assert value(rules["width"]) == pytest.approx(width)
    assert value(rules["space"]) == pytest.approx(float(plain[0].split()[1]))
    words = adjacent[0].split()
    assert value(rules["adjacent_space"]) == pytest.approx(float(words[1]))
    assert value(rules["adjacent_cuts"]) == int(words[words.index("ADJACENTCUTS") + 1])
    assert value(rules["adjacent_within"]) == pytest.approx(float(words[words.index("WITHIN") + 1]))
    assert value(rules["resistance_ohm"]) == pytest.approx(
        float(statement(lef_layers, cut, "RESISTANCE")[0].split()[1]))
    assert value(rules["pitch"]) == pytest.approx(value(rules["width"]) + value(rules["space"]))
    assert value(rules["array_space"]) == pytest.approx(0.29)

    # ENCLOSURE [BELOW|ABOVE] side endcap
    enclosures = statement(lef_layers, cut, "ENCLOSURE")
    below = [item for item in enclosures if "BELOW" in item] or enclosures
    above = [item for item in enclosures if "ABOVE" in item] or enclosures
    assert value(rules["enclosure_below"]) == pytest.approx(float(below[0].split()[-2]))
    assert value(rules["enclosure_above"]) == pytest.approx(float(above[0].split()[-2]))
    assert value(rules["endcap"]) == pytest.approx(float(below[0].split()[-1]))


def check_metal(kit, lef_layers, metal):
    rules = kit["metal"][metal]
    direction = statement(lef_layers, metal, "DIRECTION")[0].split()[1]
    assert rules["direction"] == direction[0]
    assert value(rules["width"]) == pytest.approx(
        float(statement(lef_layers, metal, "WIDTH")[0].split()[1]))
    assert value(rules["min_area_um2"]) == pytest.approx(
        float(statement(lef_layers, metal, "AREA")[0].split()[1]))

    # SPACINGTABLE PARALLELRUNLENGTH p... WIDTH w s... WIDTH w s...
    table = statement(lef_layers, metal, "SPACINGTABLE")[0].split()
    widths_at = [index for index, word in enumerate(table) if word == "WIDTH"]
    prl = [float(word) for word in table[table.index("PARALLELRUNLENGTH") + 1:widths_at[0]]]
    widths = [float(table[index + 1]) for index in widths_at]
    spacing = [[float(word) for word in table[index + 2:index + 2 + len(prl)]]
               for index in widths_at]
    assert rules["spacing_prl"] == pytest.approx(prl)
    assert rules["spacing_widths"] == pytest.approx(widths)
    assert [pytest.approx(row) for row in value(rules["spacing"])] == spacing


def check_antenna(kit, lef_layers):
    antenna = kit["antenna"]
    for metal in METALS:
        ratio = float(statement(lef_layers, metal, "ANTENNACUMAREARATIO")[0].split()[1])
        assert value(antenna["metal_cum_ratio"]) == pytest.approx(ratio)
    for cut in CUTS:
        ratio = float(statement(lef_layers, cut, "ANTENNAAREARATIO")[0].split()[1])
        assert value(antenna["cut_ratio"]) == pytest.approx(ratio)

    def pwl(layer, keyword):
        words = statement(lef_layers, layer, keyword)[0].replace("(", " ").replace(")", " ")
        numbers = [float(word) for word in words.split()[2:]]
        return [numbers[index:index + 2] for index in range(0, len(numbers), 2)]

    assert [pytest.approx(point) for point in value(antenna["metal_diff_pwl"])] == \
        pwl("Metal2", "ANTENNACUMDIFFAREARATIO")
    assert [pytest.approx(point) for point in value(antenna["cut_diff_pwl"])] == \
        pwl("Via2", "ANTENNADIFFAREARATIO")
    assert antenna["diode_cell"] == "sg13g2_antennanp"
    assert antenna["diode_sites"] == 3
    assert value(antenna["jumper_margin"]) == pytest.approx(0.10)


# Values of the plan's fill table
def check_density(kit):
    density = kit["density"]
    for metal in METALS:
        rules = density[metal]
        assert value(rules["window_um"]) == pytest.approx(800.0)
        assert value(rules["step_um"]) == pytest.approx(400.0)
        assert value(rules["window_min"]) == pytest.approx(0.25)
        assert value(rules["block_min"]) == pytest.approx(0.35)
        assert value(rules["window_max"]) == pytest.approx(0.75)
        assert value(rules["block_max"]) == pytest.approx(0.60)
    for top in ["TopMetal1", "TopMetal2"]:
        assert value(density[top]["block_min"]) == pytest.approx(0.25)
    assert value(density["Activ"]["window_min"]) == pytest.approx(0.25)
    assert value(density["Activ"]["block_min"]) == pytest.approx(0.35)
    assert value(density["Activ"]["window_max"]) == pytest.approx(0.65)
    assert value(density["Activ"]["block_max"]) == pytest.approx(0.55)
    assert value(density["GatPoly"]["block_min"]) == pytest.approx(0.15)


def check_fill(kit):
    metal = kit["fill"]["metal"]
    top = kit["fill"]["topmetal"]
    assert value(metal["max_size"]) == pytest.approx(5.0)
    assert value(metal["min_width"]) == pytest.approx(1.0)
    assert value(metal["space"]) == pytest.approx(0.42)
    assert value(metal["space_to_metal"]) == pytest.approx(0.42)
    assert value(top["min_size"]) == pytest.approx(5.0)
    assert value(top["max_size"]) == pytest.approx(10.0)
    assert value(top["space"]) == pytest.approx(3.0)
    assert value(top["space_to_metal"]) == pytest.approx(3.0)


def run_all_checks(kit, lef_layers):
    check_groups(kit)
    check_sources(kit)
    for cut in CUTS:
        check_cut(kit, lef_layers, cut)
    for metal in METALS:
        check_metal(kit, lef_layers, metal)
    check_antenna(kit, lef_layers)
    check_density(kit)
    check_fill(kit)


def test_groups_and_keys(kit):
    check_groups(kit)


def test_rules_carry_rule_name_and_source(kit):
    check_sources(kit)


@pytest.mark.parametrize("cut", CUTS)
def test_cut_rules_match_lef(kit, lef_layers, cut):
    check_cut(kit, lef_layers, cut)


@pytest.mark.parametrize("metal", METALS)
def test_metal_rules_match_lef(kit, lef_layers, metal):
    check_metal(kit, lef_layers, metal)


def test_antenna_rules_match_lef(kit, lef_layers):
    check_antenna(kit, lef_layers)


def test_density_targets(kit):
    check_density(kit)


def test_fill_tile_rules(kit):
    check_fill(kit)


# Each check must fail on a planted fault
def set_value(table, path, new):
    *parents, last = path
    for key in parents:
        table = table[key]
    if isinstance(table[last], dict) and "value" in table[last]:
        table[last]["value"] = new
    else:
        table[last] = new


@pytest.mark.parametrize("path, new", [
    (("cut", "Via2", "space"), 0.21),
    (("cut", "Via3", "adjacent_within"), 0.32),
    (("cut", "Via1", "enclosure_below"), 0.005),
    (("metal", "Metal4", "spacing"), [[0.21, 0.21, 0.21], [0.21, 0.24, 0.24], [0.21, 0.24, 0.50]]),
    (("metal", "Metal1", "direction"), "V"),
    (("antenna", "metal_cum_ratio"), 400.0),
    (("density", "Metal5", "block_min"), 0.25),
    (("fill", "topmetal", "space"), 2.0),
])
def test_checks_catch_a_wrong_value(kit, lef_layers, path, new):
    bad = copy.deepcopy(kit)
    set_value(bad, path, new)
    with pytest.raises(AssertionError):
        run_all_checks(bad, lef_layers)


def test_checks_catch_a_missing_rule(kit, lef_layers):
    bad = copy.deepcopy(kit)
    del bad["cut"]["Via2"]["array_space"]
    with pytest.raises((AssertionError, KeyError)):
        check_groups(bad)


# The core's view of the file: lengths in database units
def test_load_kit_gives_lengths_in_database_units():
    from alruba_fin.kit import load_kit

    kit = load_kit(KIT_FILE)
    via2 = kit.cut("Via2")
    assert (via2.width, via2.space, via2.adjacent_space, via2.adjacent_within, via2.pitch) == \
        (190, 220, 290, 311, 410)
    assert via2.adjacent_cuts == 3
    assert kit.cut("Via1").enclosure_below == 10
    assert kit.metal("Metal2").width == 200
    assert kit.metal("Metal3").direction == "H"
    assert kit.density("Metal4").window == 800000


def test_load_kit_refuses_a_file_lacking_a_rule(workdir):
    from alruba_fin.kit import load_kit

    lines = KIT_FILE.read_text().splitlines()
    start = lines.index("[cut.Via3]")
    index = next(number for number in range(start, len(lines))
                 if lines[number].startswith("adjacent_within"))
    del lines[index]
    short = workdir / "short.toml"
    short.write_text("\n".join(lines) + "\n")
    with pytest.raises(Exception, match="adjacent_within"):
        load_kit(short)


def test_load_kit_refuses_another_kit(workdir):
    from alruba_fin.kit import load_kit

    other = workdir / "other.toml"
    other.write_text(KIT_FILE.read_text().replace('name = "ihp-sg13g2"', 'name = "generic-kit"'))
    with pytest.raises(Exception, match="generic-kit"):
        load_kit(other)
