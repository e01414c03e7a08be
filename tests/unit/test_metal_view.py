"""The all-metal extraction view and the charge of a second cut's enclosure metal."""

import os
import pathlib
import re
import shutil
import subprocess
import types

import pytest

from alruba_fin import timing
from alruba_fin.vias import TimingCost

from test_timing_liberty import LIBERTY

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLATFORM = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
RULES = PLATFORM / "IHP_rcx_patterns.rules"

# The tiny block's net joined climbs from u1/Y at (4330, 4290) on Metal2 to a
# Via2 at (4330, 5660), runs east on Metal3 and drops at (7185, 5660). The
# variants put a second cut west of that Via2, whose enclosures reach 0.48 um
# off the Metal3 wire, and a grounded fill tile on Metal3 just above them.
VARIANT = r"""
import sys

import odb

source, target, case = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
metal2, cut2, metal3 = (tech.findLayer(name) for name in ("Metal2", "Via2", "Metal3"))

double = odb.dbVia.create(block, "Via2_YX_2W")
if case == "cut only":
    odb.dbBox.create(double, metal2, -105, -145, 105, 145)
    odb.dbBox.create(double, cut2, -95, -95, 95, 95)
else:
    odb.dbBox.create(double, cut2, -95, -95, 95, 95)
    odb.dbBox.create(double, cut2, -575, -95, -385, 95)
    odb.dbBox.create(double, metal2, -585, -145, 105, 145)
    odb.dbBox.create(double, metal3, -625, -100, 145, 100)

net = block.findNet("joined")
odb.dbWire.destroy(net.getWire())
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech.findLayer("Metal1"), "ROUTED")
encoder.addPoint(4330, 4290)
encoder.addTechVia(tech.findVia("Via1_YY"))
encoder.addPoint(4330, 5660)
if case == "single":
    encoder.addTechVia(tech.findVia("Via2_YX"))
else:
    encoder.addVia(double)
encoder.addPoint(7185, 5660)
encoder.addTechVia(tech.findVia("Via2_YX"))
encoder.addPoint(7185, 4085)
encoder.addTechVia(tech.findVia("Via1_YY"))
encoder.end()

if case in ("fill", "no ground"):
    odb.dbFill.create(block, False, 0, metal3, 3600, 5960, 4600, 6460)
if case == "no ground":
    block.findNet("VSS").setSigType("SIGNAL")
odb.write_db(database, target)
"""


def openroad_python(script, *args):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so the extraction cannot be run")
    done = subprocess.run([binary, "-python", "-exit", "-no_init", "-no_splash", str(script), *map(str, args)],
                          capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stdout + done.stderr
    return done


@pytest.fixture(scope="module")
def blocks(tmp_path_factory):
    if not RULES.is_file():
        pytest.fail(f"{RULES} is missing, so the extraction cannot be run")
    folder = tmp_path_factory.mktemp("metal")
    openroad_python(ROOT / "tests" / "cases" / "tiny_block.py", PLATFORM / "lef" / "sg13g2_tech.lef",
                    PLATFORM / "lef" / "sg13g2_stdcell.lef", folder / "tiny.odb")
    (folder / "variant.py").write_text(VARIANT)
    for case in ("single", "double", "fill", "no ground", "cut only"):
        openroad_python(folder / "variant.py", folder / "tiny.odb", folder / f"{case.replace(' ', '_')}.odb", case)
    return folder


def corner():
    return timing.Corner("slow", "slow", [], "", str(RULES), "max")


def net_cap_ff(spef, name):
    text = pathlib.Path(spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for key, cap in re.findall(r"^\*D_NET (\S+) ([\d.eE+-]+)", text, re.M):
        if names.get(key, key) == name:
            return float(cap) * 1000.0
    raise AssertionError(f"{spef} has no net {name}")


def extract(blocks, case, view):
    name = f"{case.replace(' ', '_')}-{view}"
    spef = timing.extract(blocks / f"{case.replace(' ', '_')}.odb", corner(), blocks / f"{name}.spef",
                          blocks / "work" / name, {"Via1": 20.0, "Via2": 20.0}, view)
    return net_cap_ff(spef, "joined"), blocks / "work" / name / f"extract-slow-{view}.log"


@pytest.mark.needs_openroad
def test_enclosure_beside_fill_is_extracted_with_the_net(blocks):
    plain, _ = extract(blocks, "fill", "extracted")
    grounded, _ = extract(blocks, "fill", "grounded")
    metal, log = extract(blocks, "fill", "metal")
    assert metal > plain and metal > grounded
    assert grounded > plain, "the grounded tile should couple to the Metal3 wire"
    drawn = timing.via_metal(log)
    assert drawn["vias"] == 8 and drawn["um2"]["Metal3"] > 0.09

    # The second cut's metal off the wires, as extraction now sees it
    single, _ = extract(blocks, "single", "metal")
    double, log = extract(blocks, "double", "metal")
    added = timing.via_metal(log)["um2"]
    base = timing.via_metal(blocks / "work" / "single-metal" / "extract-slow-metal.log")["um2"]
    area = {layer: added[layer] - base[layer] for layer in added}
    assert 0.2 < sum(area.values()) < 0.3
    # The model's figures hold for the block's crowded wiring, and this lone net gains less
    expected = timing.enclosure_cap_ff(area) * corner().cap_scale
    assert 0.25 * expected < double - single < 1.25 * expected

    # Beside the tile the new metal couples to it: the tile costs the net more in the metal view
    tiled, _ = extract(blocks, "fill", "metal")
    assert tiled - double > grounded - plain


@pytest.mark.needs_openroad
def test_plain_extraction_does_not_see_the_enclosure(blocks):
    single, _ = extract(blocks, "single", "extracted")
    double, _ = extract(blocks, "double", "extracted")
    assert double == pytest.approx(single, abs=1e-3)


@pytest.mark.needs_openroad
def test_fill_without_a_ground_net_fails(blocks):
    with pytest.raises(timing.StepError):
        extract(blocks, "no ground", "metal")
    log = blocks / "work" / "no_ground-metal" / "extract-slow-metal.log"
    assert "no ground net to hold the fill" in log.read_text()
    assert not (blocks / "no_ground-metal.spef").exists()


@pytest.mark.needs_openroad
def test_via_without_a_top_metal_fails(blocks):
    with pytest.raises(timing.StepError):
        extract(blocks, "cut only", "metal")
    log = blocks / "work" / "cut_only-metal" / "extract-slow-metal.log"
    assert "via Via2_YX_2W of net joined has no top metal" in log.read_text()
    assert not (blocks / "cut_only-metal.spef").exists()


def test_unknown_view_is_refused(tmp_path):
    with pytest.raises(timing.StepError, match="unknown extraction view"):
        timing.extract(tmp_path / "r0.odb", corner(), tmp_path / "r0.spef", tmp_path, {}, "grounded metal")


def test_metal_view_that_drew_nothing_fails(tmp_path, monkeypatch):
    def quiet_script(script, arguments, folder, name, timeout=None):
        log = pathlib.Path(folder) / f"{name}.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        log.write_text("fill shapes: 0 (metal)\n")
        return log

    monkeypatch.setattr(timing, "run_script", quiet_script)
    with pytest.raises(timing.StepError, match="drew no via metal"):
        timing.extract(tmp_path / "r0.odb", corner(), tmp_path / "r0.spef", tmp_path, {}, "metal")
    timing.extract(tmp_path / "r0.odb", corner(), tmp_path / "r0.spef", tmp_path, {}, "grounded")


def test_the_guard_times_each_round_in_the_metal_view(tmp_path, monkeypatch):
    timed = []

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        timed.append((pathlib.Path(folder).name, fill))
        return timing.TimingViews({})

    monkeypatch.setattr(timing, "time_database", fake_time_database)
    variants = timing._time_round("round1.odb", [], [], tmp_path / "round1", tmp_path / "work" / "round1",
                                  tmp_path, {}, False, 2, None)
    assert list(variants) == ["extracted", "all metal"]
    assert sorted(timed) == [("round1", "extracted"), ("round1-metal", "metal")]


# Cost of a second cut's enclosure metal

class LinearModel:
    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": 20.0 * added_cap_ff / 1000.0 + series_ohm / 1000.0 * 0.020 / 2}


def candidate(stub):
    return types.SimpleNamespace(stub=stub, via=types.SimpleNamespace(net="a"))


def test_enclosure_off_the_wire_costs_more_than_one_on_it():
    view = timing.View("func-slow", "func", "slow", 5.0, 0.0, 0.0, 0.0, 0.0, 1.0, 1.0, 0.5, {}, [])
    cost = TimingCost(timing.Budget([view], LinearModel()), {"Metal2": 200, "Metal3": 200}, 1000, timing.CUT_OHM)
    inside = cost.delays(candidate({"Metal2": 0, "Metal3": 0}))["func-slow"]
    outside = cost.delays(candidate({"Metal2": 480 * 290, "Metal3": 480 * 200}))["func-slow"]
    assert inside.metal < 0, "a cut on the wire only halves the via resistance"
    assert inside.plain == pytest.approx(inside.metal)
    charged = timing.enclosure_cap_ff({"Metal2": 0.48 * 0.29, "Metal3": 0.48 * 0.2})
    assert charged > 0
    assert outside.metal == pytest.approx(inside.metal + 20.0 * charged / 1000.0)
    # The plain extraction sees no enclosure metal: there the cut only speeds its net
    assert outside.plain == pytest.approx(inside.plain)


def test_second_cut_delay_charges_the_enclosure_area(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBERTY)
    snapshot = {"insts": {"u1": {"name": "u1", "master": "inv"}, "u2": {"name": "u2", "master": "inv"}},
                "nets": {"n": {"name": "n", "terms": [["u1", "Y"], ["u2", "A"]], "wire": []}},
                "meta": {"dbu_per_micron": 1000}}
    view = timing.View("func-slow", "func", "slow", 1.0, 0.0, 0.0, 0.0, 0.0, 0.1, 0.1, 0.1,
                       {"n": [0.1, 0.1, 5.0, "u1/Y"]}, [])
    model = timing.CostModel({"slow": [path]}, snapshot, timing.TimingViews({"func-slow": view}))
    inside = model.second_cut_delay("n")["slow"]
    outside = model.second_cut_delay("n", stub_um2={"Metal2": 0.14})["slow"]
    assert inside == pytest.approx(model.delay("n", 0.0, -10.0)["slow"])
    assert outside == pytest.approx(model.delay("n", 0.14 * timing.ENCLOSURE_CAP_FF_PER_UM2["Metal2"], -10.0)["slow"])
    assert outside > inside


def test_enclosure_is_free_where_the_guard_cannot_see_it(monkeypatch):
    monkeypatch.setattr(timing, "VIA_METAL_EXTRACTED", False)
    assert timing.enclosure_cap_ff({"Metal2": 1.0}) == 0.0
