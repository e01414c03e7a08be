"""Antenna calculator on hand-made nets."""

import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import antenna_layouts as cases  # noqa: E402
from alruba_fin import antenna  # noqa: E402
from alruba_fin.kit import load_kit  # noqa: E402
from alruba_fin.odb import check_antennas  # noqa: E402
from alruba_fin.snapshot import load_snapshot  # noqa: E402

KIT = pathlib.Path(__file__).resolve().parents[2] / "kit" / "ihp-sg13g2.toml"


@pytest.fixture(scope="module")
def kit():
    return load_kit(KIT)


def model_for(kit, folder, metal2_um, **options):
    insts, nets, info = cases.long_net(metal2_um, **options)
    snapshot = load_snapshot(cases.write(folder, insts, nets))
    return antenna.AntennaModel(kit, snapshot), info


# Ratios
def test_gate_ratios_follow_the_lef_model(kit, tmp_path):
    model, info = model_for(kit, tmp_path, 100.0)
    ratios = model.ratios(info["net"])
    assert set(ratios) == {info["gate"]}, "only the input pin is a gate"
    gate = ratios[info["gate"]]
    metal2 = cases.metal2_ratio(100.0)
    assert gate["Metal2"].cumulative == pytest.approx(metal2, rel=1e-9)
    assert gate["Metal2"].limit == 200.0
    cut = 0.19 * 0.19 / cases.GATE_AREA_UM2
    assert gate["Via1"].partial == pytest.approx(cut, rel=1e-9)
    assert gate["Via2"].partial == pytest.approx(cut, rel=1e-9)
    assert gate["Via2"].cumulative == pytest.approx(2 * cut, rel=1e-9)
    assert gate["Via2"].limit == 20.0

    # Metal3 joins the driver: its whole wire counts and the limit is the PWL at the diffusion
    expected_limit = 3200.0 + (cases.DRIVER_DIFF_UM2 - 0.16) * (2000000.0 - 3200.0) / (100.0 - 0.16)
    assert gate["Metal3"].limit == pytest.approx(expected_limit, rel=1e-9)
    assert gate["Metal3"].diff_area_um2 == pytest.approx(cases.DRIVER_DIFF_UM2)
    snapshot = model.snapshot
    metal3 = [shape[1:] for shape in snapshot.nets[info["net"]].shapes if shape[0] == "Metal3"]
    partial = cases.union_area(metal3) / 1e6 / cases.GATE_AREA_UM2
    assert gate["Metal3"].cumulative == pytest.approx(metal2 + partial, rel=1e-9)


def test_violation_over_the_limit(kit, tmp_path):
    model, info = model_for(kit, tmp_path, cases.length_for(206.0))
    found = model.violations()
    assert [(item.net, item.gate, item.layer) for item in found] == [(info["net"], info["gate"], "Metal2")]
    assert found[0].value == pytest.approx(206.0, abs=0.01)


def test_screen_skips_only_nets_that_cannot_violate(kit, tmp_path):
    low, info = model_for(kit, tmp_path / "low", 40.0)
    assert low.cannot_violate(info["net"]) and not low.net(info["net"]).violations()
    high, info = model_for(kit, tmp_path / "high", cases.length_for(206.0))
    assert not high.cannot_violate(info["net"]) and high.violations()
    # Just under the limit the bound, which counts every shape, no longer clears the net
    edge, info = model_for(kit, tmp_path / "edge", cases.length_for(199.5))
    assert not edge.cannot_violate(info["net"]) and not edge.violations()


def test_wire_over_a_pin_does_not_count(kit, tmp_path):
    insts, nets, info = cases.long_net(50.0)
    gx, gy = info["entry"]
    pin = cases.MASTERS["sg13g2_inv_1"]["pins"]["A"]["shapes"][0]
    pin_right = insts[1]["origin"][0] + pin[3]
    # A Metal1 stub from the via out to 400 units past the pin's right edge
    nets[0]["wire"] += [["PATH", "Metal1", "ROUTED"], ["POINT", gx, gy], ["POINT", pin_right + 320, gy]]
    with_stub = antenna.AntennaModel(kit, load_snapshot(cases.write(tmp_path / "stub", insts, nets)))
    plain, _ = model_for(kit, tmp_path / "plain", 50.0)
    added = with_stub.ratios(info["net"])[info["gate"]]["Metal1"].partial
    outside = (pin_right + 320 + 80 - pin_right) * 160 / 1e6 / cases.GATE_AREA_UM2
    assert added == pytest.approx(outside, rel=1e-9)
    assert "Metal1" not in plain.ratios(info["net"])[info["gate"]] or \
        plain.ratios(info["net"])[info["gate"]]["Metal1"].partial == 0.0


# Headroom for the via step
def test_net_at_199_5_keeps_room_for_one_stub(kit, tmp_path):
    model, info = model_for(kit, tmp_path, cases.length_for(199.5))
    net, gate = info["net"], info["gate"]
    assert not model.violations()
    room = model.headroom(net)
    assert room["Metal2"] == pytest.approx(0.5, abs=0.01)
    assert room["Via2"] == pytest.approx(20.0 - 0.19 * 0.19 / cases.GATE_AREA_UM2, rel=1e-9)

    # A second cut north of the Via2 at the top of the wire, with its Metal2 extension
    x, top = info["entry"][0], info["top"]
    extension = ["Metal2", x - 105, top + 145, x + 105, top + 555]
    cut = ["Via2", x - 95, top + 315, x + 95, top + 505]
    cost = model.candidate_cost(net, [extension, cut])
    stub = 0.21 * 0.41 / cases.GATE_AREA_UM2
    assert cost["Metal2"] == pytest.approx(stub, rel=1e-9)
    assert cost["Metal3"] == pytest.approx(stub, rel=1e-9), "Metal2 area counts on every layer above"
    assert cost["Via2"] == pytest.approx(0.19 * 0.19 / cases.GATE_AREA_UM2, rel=1e-9)
    assert "Via1" not in cost

    # One such stub fits in the headroom, two do not
    assert cost["Metal2"] <= room["Metal2"] < 2 * cost["Metal2"]
    terms = model.cost_terms(net, [extension])
    assert terms[(gate, "Metal2")] == pytest.approx(stub, rel=1e-9)
    assert model.headroom_terms(net)[(gate, "Metal2")] == pytest.approx(room["Metal2"])


def test_metal_already_there_costs_nothing(kit, tmp_path):
    model, info = model_for(kit, tmp_path, 80.0)
    x, y = info["entry"][0], info["entry"][1] + 5000
    assert model.candidate_cost(info["net"], [["Metal2", x - 100, y, x + 100, y + 400]]) == {}


# Diode allowance
def test_pwl_lookup_matches_the_checker():
    points = ((0.0, 200.0), (0.159, 200.0), (0.16, 3200.0), (100.0, 2000000.0))
    assert antenna.pwl(points, 0.0) == 200.0
    assert antenna.pwl(points, 0.1) == 200.0
    assert antenna.pwl(points, 0.1595) == pytest.approx(1700.0)
    assert antenna.pwl(points, 0.16) == pytest.approx(3200.0)
    assert antenna.pwl(points, 50.0) == pytest.approx(3200.0 + 49.84 * 20000.0)
    assert antenna.pwl(points, 150.0) == pytest.approx(2000000.0 + 50.0 * 20000.0)
    assert antenna.pwl((), 1.0, default=7.0) == 7.0
    assert antenna.pwl(((0.0, 20.0),), 1.0) == 20.0


def test_diode_on_the_gate_side_lifts_the_limit(kit, tmp_path):
    insts, nets, info = cases.long_net(cases.length_for(206.0), fillers=False)
    gx, gy = info["entry"]
    diode = {"name": "d1", "master": "sg13g2_antennanp", "origin": [gx + 2000, 0], "orient": "R0"}
    point = cases.pin_point(diode, "A")
    nets[0]["terms"].append(["d1", "A"])
    joint = gy + 2000
    nets[0]["wire"] += [["PATH", "Metal1", "ROUTED"], ["POINT", *point], ["TECH_VIA", "Via1_YY"],
                        ["PATH", "Metal2", "ROUTED"], ["POINT", *point], ["POINT", point[0], joint],
                        ["PATH", "Metal2", "ROUTED"], ["POINT", gx, joint], ["POINT", point[0], joint]]
    model = antenna.AntennaModel(kit, load_snapshot(cases.write(tmp_path, insts + [diode], nets)))
    gate = model.ratios(info["net"])[info["gate"]]
    diff = cases.DIODE_DIFF_UM2
    assert gate["Metal2"].diff_area_um2 == pytest.approx(diff)
    assert gate["Metal2"].limit == pytest.approx(3200.0 + (diff - 0.16) * 20000.0, rel=1e-6)
    assert gate["Via1"].limit == 20.0, "the diode joins on Metal2, above Via1"
    assert gate["Via2"].limit == pytest.approx(80.0 + (diff - 0.16) * 500.0, rel=1e-6)
    assert not model.violations()


# Agreement with check_antennas
def reference_of(model):
    nets = {}
    for name in model.checked_nets():
        for gate, layers in model.ratios(name).items():
            for layer, ratio in layers.items():
                entry = {"partial": round(ratio.partial, 2), "cumulative": round(ratio.cumulative, 2)}
                entry["partial_limit" if ratio.cut else "cumulative_limit"] = round(ratio.limit, 2)
                nets.setdefault(name, {}).setdefault(gate, {})[layer] = entry
    violations = {}
    for item in model.violations():
        violations.setdefault(item.net, []).append(item.gate)
    return {"nets": nets, "violations": violations}


def test_compare_agrees_and_flags_each_kind_of_difference(kit, tmp_path):
    model, info = model_for(kit, tmp_path, 120.0)
    reference = reference_of(model)
    result = antenna.compare(model, reference)
    assert result["figures"] > 0 and not result["differences"]

    moved = json.loads(json.dumps(reference))
    moved["nets"][info["net"]][info["gate"]]["Metal2"]["cumulative"] += 0.02
    assert [d["figure"] for d in antenna.compare(model, moved)["differences"]] == ["cumulative"]

    missing = json.loads(json.dumps(reference))
    del missing["nets"][info["net"]][info["gate"]]["Via2"]
    assert [d["figure"] for d in antenna.compare(model, missing)["differences"]] == ["presence"]

    flagged = json.loads(json.dumps(reference))
    flagged["violations"] = {info["net"]: [info["gate"]]}
    assert antenna.compare(model, flagged)["violating_nets_differ"] == [info["net"]]


def test_compare_command_fails_on_a_difference(kit, tmp_path):
    insts, nets, info = cases.long_net(120.0)
    folder = cases.write(tmp_path / "snapshot", insts, nets)
    model = antenna.AntennaModel(kit, load_snapshot(folder))
    reference = reference_of(model)
    good = tmp_path / "good.json"
    good.write_text(json.dumps(reference))
    antenna.main(["compare", str(folder), str(good)])
    reference["nets"][info["net"]][info["gate"]]["Metal3"]["cumulative_limit"] = 200.0
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(reference))
    with pytest.raises(SystemExit) as stop:
        antenna.main(["compare", str(folder), str(bad)])
    assert stop.value.code == 1


def test_check_antennas_report_parses_and_refuses_strange_lines():
    text = ("Net: n1\n  Pin:   u_gate/A (sg13g2_inv_1)\n    Layer: Metal2\n"
            "      Partial area ratio:  206.00\n      Required ratio:    0.00 (Gate area)\n"
            "      Cumulative area ratio:  206.00\n"
            "      Required ratio:  200.00 (Cumulative area) (VIOLATED)\n\n")
    parsed = check_antennas.parse(text)
    entry = parsed["n1"]["u_gate/A"]["Metal2"]
    assert entry["cumulative"] == 206.0 and entry["cumulative_limit"] == 200.0
    assert entry["violated"] == ["cumulative"]
    with pytest.raises(SystemExit):
        check_antennas.parse(text + "      Something else: 3\n")
