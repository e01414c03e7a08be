"""The antenna calculator on a hand-made net, against our own calculation and the LEF model."""

import pytest

import cases
from conftest import KIT_FILE


@pytest.fixture(scope="module")
def kit():
    from alruba_fin.kit import load_kit
    return load_kit(KIT_FILE)


def model_of(kit, workdir, ratio):
    from alruba_fin.antenna import AntennaModel
    from alruba_fin.snapshot import load_snapshot

    layout, info = cases.antenna_net(final_um=cases.antenna_length(ratio))
    snapshot = load_snapshot(layout.write(workdir / f"snapshot_{ratio}"))
    return AntennaModel(kit, snapshot), layout, info


def metal3_headroom(model, net):
    return model.headroom(net)["Metal3"]


def test_our_calculation_sets_the_case(workdir):
    layout, info = cases.antenna_net(final_um=cases.antenna_length(199.5))
    assert cases.gate_side_ratio(layout, info) == pytest.approx(199.5, abs=0.01)


def test_calculator_agrees_with_ours_at_199_5(kit, workdir):
    model, layout, info = model_of(kit, workdir, 199.5)
    assert metal3_headroom(model, info["net"]) == pytest.approx(0.5, abs=0.05)
    assert not [item for item in model.violations() if item.net == info["net"]]


def test_calculator_flags_200_5(kit, workdir):
    model, layout, info = model_of(kit, workdir, 200.5)
    found = [item for item in model.violations() if item.net == info["net"]]
    assert found, "a gate at 200.5 on Metal3 is not a violation"
    assert {item.layer for item in found} == {"Metal3"}
    assert found[0].gate == info["gate"]


def test_diffusion_reached_on_metal4_raises_the_limit(kit, workdir):
    """Metal4 joins the driver's output, so its limit is the LEF's PWL at 0.6324 um2 of diffusion."""
    model, layout, info = model_of(kit, workdir, 199.5)
    ratios = model.ratios(info["net"])[info["gate"]]
    expected = 3200.0 + (0.6324 - 0.16) * (2000000.0 - 3200.0) / (100.0 - 0.16)
    assert ratios["Metal4"].limit == pytest.approx(expected, rel=1e-6)
    assert ratios["Metal3"].limit == pytest.approx(200.0)


def test_stub_cost_is_its_area_over_the_gate(kit, workdir):
    model, layout, info = model_of(kit, workdir, 199.5)
    x, y = info["gate_side"][1][1]
    stub = ["Metal3", x - 555, y - 100, x - 145, y + 100]
    cost = model.candidate_cost(info["net"], [stub])
    assert cost.get("Metal3", 0.0) == pytest.approx(0.41 * 0.2 / cases.GATE_AREA_UM2, rel=0.02)
