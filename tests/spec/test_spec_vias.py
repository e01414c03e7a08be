"""Via doubling on hand-made layouts: the plan review's via cases."""

import json
import os
import pathlib
import time

import pytest

import cases
import spec_drc
from conftest import KIT_FILE
from layouts import Layout
from views import endpoint, view, write_views

PERIOD = 7.0


@pytest.fixture(scope="module")
def kit():
    from alruba_fin.kit import load_kit
    return load_kit(KIT_FILE)


def liberty(corner):
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    name = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
            "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}[corner]
    path = pathlib.Path(root) / "platforms" / "ihp-sg13g2" / "lib" / name
    if not path.is_file():
        pytest.fail(f"Liberty file {path} is missing")
    return str(path)


def settings(**edit):
    values = {"workers": 8, "seed": 1, "dont_touch": []}
    values.update(edit)
    return {"edit": values,
            "corner": [{"name": "slow", "role": "slow", "liberty": [liberty("slow")], "rc": "max"},
                       {"name": "fast", "role": "fast", "liberty": [liberty("fast")], "rc": "min"}]}


def run_vias(kit, layout, folder, reference=None, **edit):
    """Write the layout as a snapshot and run the via step on it; returns (result, snapshot)."""
    from alruba_fin.context import Context, OpenRoad
    from alruba_fin.snapshot import load_snapshot
    from alruba_fin.vias import choose_vias

    folder = pathlib.Path(folder)
    snapshot = load_snapshot(layout.write(folder / "snapshot"))
    context = Context(settings(**edit), kit, snapshot, reference, folder,
                      OpenRoad(folder / "logs"), time.monotonic() + 600)
    result = choose_vias(context)
    (folder / "records.json").write_text(json.dumps(result.records, indent=1))
    return result, snapshot


def doubled(result):
    return {(record["net"], tuple(record["at"])): record for record in result.records}


def final_cuts(snapshot, records, layer="Via2"):
    """Every cut of a layer after the records: the snapshot's and the new vias' second cuts."""
    cuts = set()
    for net in snapshot.nets.values():
        for shape in net.shapes:
            if shape[0] == layer:
                cuts.add(tuple(shape[1:]))
    for special in snapshot.special:
        for shape in special["shapes"]:
            if shape[0] == layer:
                cuts.add(tuple(shape[1:]))
    for record in records:
        x, y = record["at"]
        for shape in record["new"]["shapes"]:
            if shape[0] == layer:
                cuts.add((shape[1] + x, shape[2] + y, shape[3] + x, shape[4] + y))
    return sorted(cuts)


def new_shapes(records, net=None):
    found = []
    for record in records:
        if net is not None and record["net"] != net:
            continue
        x, y = record["at"]
        for layer, x1, y1, x2, y2 in record["new"]["shapes"]:
            found.append([layer, x1 + x, y1 + y, x2 + x, y2 + y])
    return found


def check_cut_rules(cuts):
    assert spec_drc.cut_space_errors(cuts) == [], "cut space broken"
    assert spec_drc.adjacent_cut_errors(cuts) == [], "ADJACENTCUTS broken"
    assert spec_drc.array_errors(cuts) == [], "via array rule broken"


# L-shaped Via2: on-track on one layer at most, recorded per layer
def test_l_shaped_via2_is_on_track_on_one_layer_at_most(kit, workdir):
    from alruba_fin.snapshot import load_snapshot
    from alruba_fin.vias import ViaChoice

    layout, info = cases.l_shaped_via2()
    snapshot = load_snapshot(layout.write(workdir / "snapshot"))
    choice = ViaChoice(kit, snapshot, settings())
    choice.prepare()
    assert [(via.net, (via.x, via.y)) for via in choice.vias] == [(info["net"], info["at"])]
    found = {}
    for candidate in choice.table:
        dx, dy = candidate.offset
        if abs(dx) + abs(dy) == 410 and not getattr(candidate, "style", ""):
            found[candidate.direction] = candidate
    assert sorted(found) == ["E", "N", "S", "W"]
    assert not choice.blocks, "a candidate of the lone via is blocked in open space"

    def stub_um2(direction, layer):
        return found[direction].stub.get(layer, 0) / 1e6

    # East runs along the Metal3 wire, south along the Metal2 wire
    assert found["E"].on_track["Metal3"] and not found["E"].on_track["Metal2"]
    # The other layer's pad grows by the cut pitch across its 0.29 um length
    assert stub_um2("E", "Metal2") == pytest.approx(0.41 * 0.29, rel=0.02)
    assert stub_um2("S", "Metal2") < 0.01, "south lies on the Metal2 wire but for its pad's sliver"
    assert stub_um2("S", "Metal3") == pytest.approx(0.41 * 0.29, rel=0.02)
    for direction in ("N", "W"):
        assert not found[direction].on_track["Metal2"] and not found[direction].on_track["Metal3"]
    for direction, candidate in found.items():
        stubs = [stub_um2(direction, layer) for layer in ("Metal2", "Metal3")]
        assert max(stubs) > 0.08, f"{direction} adds no stub on either layer"


def crowded_views(folder, net, slack, crowd=2000, hold=0.3):
    """Both modes at both corners: the net's endpoint at a setup slack among many at zero,
    each of those at 0.3 ns of hold slack."""
    ends = [endpoint("R_net/D", slack, hold, data=[net], launch=["clk"], capture=["clk"])]
    ends += [endpoint(f"R{index}/D", 0.0005, 0.3, data=[f"other{index}"], launch=["clk"],
                      capture=["clk"]) for index in range(crowd)]
    nets = {net: [slack, hold, 3.0, "U1/Y"], "clk": [slack, 0.3, 20.0, "CK/X"]}
    nets.update({f"other{index}": [0.0005, 0.3, 3.0, f"U{index}/Y"] for index in range(crowd)})
    views = [view(mode, corner, PERIOD, nets, ends) for mode in ("func", "pixout")
             for corner in ("slow", "fast")]
    from alruba_fin.timing import TimingViews
    return TimingViews.load(write_views(folder, views))


def test_setup_critical_l_shaped_via2_is_still_doubled(kit, workdir):
    """A net with 0.3 ns of slack at a 7 ns period is setup-critical. Its second cut speeds it,
    which its endpoint's 0.2 ns of hold slack over the view's worst can pay for."""
    layout, info = cases.l_shaped_via2()
    reference = crowded_views(workdir / "views", info["net"], 0.3, hold=0.5)
    assert info["net"] in reference.setup_critical()
    result, _ = run_vias(kit, layout, workdir, reference)
    assert (info["net"], info["at"]) in doubled(result)
    assert result.report["given_up_for_timing"] == 0


def test_l_shaped_via2_at_an_overdrawn_share_is_given_up_for_timing(kit, workdir):
    """At zero setup slack the stub's enclosure metal outweighs the halved cut resistance on the
    data net, so the cut is given up for timing at setup."""
    layout, info = cases.l_shaped_via2()
    reference = crowded_views(workdir / "views", info["net"], 0.0)
    result, _ = run_vias(kit, layout, workdir, reference)
    assert (info["net"], info["at"]) not in doubled(result)
    assert result.report["given_up_for_timing"] == 1
    (entry,) = [item for item in result.report["left_alone"] if item.get("net") == info["net"]]
    assert {reason["rule"] for reason in entry["reasons"].values()} == {"timing"}
    assert {reason["refused_by"][0]["check"] for reason in entry["reasons"].values()} == {"setup"}


# Two components joined by ADJACENTCUTS
def test_adjacent_cuts_case_is_built_as_described(kit, workdir):
    """Our own check: a and b are legal alone and break ADJACENTCUTS at X together."""
    layout, info = cases.adjacent_cuts()
    cx, cy = info["x"]
    x_cut = (cx - 95, cy - 95, cx + 95, cy + 95)
    y_cut = (info["y"][0] - 95, info["y"][1] - 95, info["y"][0] + 95, info["y"][1] + 95)
    a = (cx - 535, cy - 95, cx - 345, cy + 95)
    b = (cx + 345, cy - 95, cx + 535, cy + 95)
    assert spec_drc.edge_distance(x_cut, y_cut) == 230
    assert spec_drc.edge_distance(a, x_cut) == spec_drc.edge_distance(b, x_cut) == 250
    assert 680 <= spec_drc.edge_distance(a, b) <= 700
    a_via = (cx - 945, cy - 95, cx - 755, cy + 95)
    b_via = (cx + 755, cy - 95, cx + 945, cy + 95)
    base = [x_cut, y_cut, a_via, b_via]
    assert spec_drc.adjacent_cut_errors(base + [a]) == []
    assert spec_drc.adjacent_cut_errors(base + [b]) == []
    assert x_cut in spec_drc.adjacent_cut_errors(base + [a, b])


def test_adjacent_cuts_across_two_components_are_never_both_taken(kit, workdir):
    layout, info = cases.adjacent_cuts()
    result, snapshot = run_vias(kit, layout, workdir)
    taken = doubled(result)
    a_net, a_at, a_direction = info["a"]
    b_net, b_at, b_direction = info["b"]
    a = taken.get((a_net, a_at))
    b = taken.get((b_net, b_at))
    assert a is None or a["direction"] == a_direction
    assert b is None or b["direction"] == b_direction
    assert (a is None) != (b is None), "exactly one of a and b fits"
    assert ("keep", info["x"]) not in taken, "the dont-touch net was edited"
    check_cut_rules(final_cuts(snapshot, result.records))


def test_cut_rule_check_fails_when_both_are_taken(kit, workdir):
    layout, info = cases.adjacent_cuts()
    from alruba_fin.snapshot import load_snapshot
    snapshot = load_snapshot(layout.write(workdir / "snapshot"))
    both = []
    for net, (x, y), direction in (info["a"], info["b"]):
        dx = 410 if direction == "E" else -410
        both.append({"net": net, "at": [x, y], "new": {"shapes": [
            ["Via2", -95, -95, 95, 95], ["Via2", dx - 95, -95, dx + 95, 95]]}})
    with pytest.raises(AssertionError):
        check_cut_rules(final_cuts(snapshot, both))


# Antenna headroom of one net over two components
def antenna_run(kit, workdir, ratio, gate_exit="N"):
    layout, info = cases.antenna_net(final_um=cases.antenna_length(ratio, gate_exit),
                                     gate_exit=gate_exit)
    result, snapshot = run_vias(kit, layout, workdir / f"ratio_{ratio}_{gate_exit}")
    gate_side = [(info["net"], tuple(at)) for _, at in info["gate_side"]]
    taken = doubled(result)
    added = new_shapes(result.records, info["net"])
    return layout, info, result, snapshot, gate_side, taken, added


def test_net_at_199_5_stays_within_200(kit, workdir):
    layout, info, result, snapshot, gate_side, taken, added = antenna_run(kit, workdir, 199.5)
    assert cases.gate_side_ratio(layout, info) == pytest.approx(199.5, abs=0.01)
    after = cases.gate_side_ratio(layout, info, added)
    assert after <= 200.0, f"the gate's Metal3 ratio went from 199.5 to {after:.3f}"

    # The tool's own calculator on the doubled net agrees
    from alruba_fin.antenna import AntennaModel
    model = AntennaModel(kit, snapshot)
    net = snapshot.nets[info["net"]]
    ratios = model.net(info["net"], shapes=list(net.shapes) + added).ratios[info["gate"]]
    assert ratios["Metal3"].cumulative <= 200.0

    # The two Via2 nearest the gate each cost at least 0.34, so one of them at most
    costly = [key for key in gate_side[:2] if key in taken]
    assert len(costly) <= 1
    assert result.report["given_up_for_antenna_headroom"] >= 1


def test_second_cut_on_the_gate_pin_counts_its_metal1(kit, workdir):
    """At 199.7 the gate's Via1 can double west along its Metal2 wire, adding 0.35 on Metal1 alone."""
    layout, info, result, snapshot, gate_side, taken, added = antenna_run(kit, workdir, 199.7, "W")
    after = cases.gate_side_ratio(layout, info, added)
    assert after <= 200.0, f"the gate's Metal3 ratio went from 199.7 to {after:.3f}"
    assert gate_side[0] not in taken


def test_same_net_with_headroom_doubles_its_vias(kit, workdir):
    """Control: at 150 the vias that the limit held back are doubled."""
    layout, info, result, snapshot, gate_side, taken, added = antenna_run(kit, workdir, 150.0)
    assert gate_side[1] in taken, "the Via2 nearest the gate is not doubled with headroom to spare"
    assert cases.gate_side_ratio(layout, info, added) <= 200.0


def test_ratio_check_fails_on_a_net_over_its_limit(workdir):
    layout, info = cases.antenna_net(final_um=cases.antenna_length(199.5))
    x, y = info["gate_side"][1][1]
    stubs = [["Metal3", x - 555, y - 100, x - 145, y + 100],
             ["Metal3", x - 145, y + 100, x + 145, y + 510]]
    assert cases.gate_side_ratio(layout, info, stubs) > 200.0


# Determinism and time-outs
def contested():
    """Scattered vias whose largest component needs the solver: 52 fit, picking one by one gives 49."""
    return cases.scattered_vias(seed=2, count=60)


def test_change_list_does_not_depend_on_workers_or_seed(kit, workdir):
    outputs = []
    for workers, seed in ((1, 1), (8, 1), (3, 7)):
        result, _ = run_vias(kit, contested(), workdir / f"w{workers}s{seed}",
                             workers=workers, seed=seed)
        outputs.append(json.dumps(result.records, sort_keys=True))
    assert outputs[0] == outputs[1], "workers 1 and 8 give different change lists"
    assert outputs[0] == outputs[2], "another seed gives another change list"
    assert json.loads(outputs[0]), "no second cut at all"


def test_timed_out_component_keeps_its_greedy_choice_and_reports_its_gap(kit, workdir):
    full, snapshot = run_vias(kit, contested(), workdir / "full")
    short, _ = run_vias(kit, contested(), workdir / "short", via_solver_time=1e-9)
    timed_out = short.report["components"]["timed_out"]
    assert timed_out, "a component with no solver time is not reported as timed out"
    for entry in timed_out:
        assert entry["doubled"] >= entry["greedy"]
        assert entry["gap"] == entry["bound"] - entry["doubled"]
    assert len(short.records) <= len(full.records)
    assert len(short.records) >= sum(entry["greedy"] for entry in timed_out)
    assert any(entry["gap"] > 0 for entry in timed_out), "no component was cut short"
    check_cut_rules(final_cuts(snapshot, short.records))

    # Identical again with other workers under the same limit
    again, _ = run_vias(kit, contested(), workdir / "short_w1", via_solver_time=1e-9, workers=1)
    assert json.dumps(again.records, sort_keys=True) == json.dumps(short.records, sort_keys=True)


def test_contested_result_obeys_the_cut_rules(kit, workdir):
    result, snapshot = run_vias(kit, contested(), workdir)
    check_cut_rules(final_cuts(snapshot, result.records))


# The joint choice against coordinate order
def test_joint_choice_doubles_what_coordinate_order_gives_away(kit, workdir):
    layout, info = cases.coordinate_trap(pairs=6)
    result, snapshot = run_vias(kit, layout, workdir)
    taken = doubled(result)
    assert result.report["upper_bound"] == 12
    assert len(taken) == 12, f"only {len(taken)} of 12 vias doubled"
    for (p_net, p_at), (q_net, q_at) in info["pairs"]:
        assert taken[(p_net, p_at)]["direction"] == "W"
        assert taken[(q_net, q_at)]["direction"] == "W"
    check_cut_rules(final_cuts(snapshot, result.records))


# Which vias are editable
def test_only_editable_single_vias_get_second_cuts(kit, workdir):
    layout = Layout("spec_editable", die=(0, 0, 60000, 40000))
    spots = {}
    for index, (name, options) in enumerate([
            ("plain", {}), ("clock", {"kind": "CLOCK"}), ("flagged", {"dont_touch": True}),
            ("globbed_net", {}), ("fixed", {"wire_type": "FIXED"}),
            ("cover", {"wire_type": "COVER"}), ("power", {"kind": "POWER"})]):
        x = 8000 + index * 6000
        cases.via2_net(layout, name, x, 20160, **options)
        spots[name] = (x, 20160)
    result, _ = run_vias(kit, layout, workdir, dont_touch=["globbed_*"])
    taken = {net for net, _ in doubled(result)}
    assert taken == {"plain", "clock"}


def test_headroom_constraint_only_where_the_candidates_could_overspend(kit, workdir):
    """With room for every candidate a net gets no headroom constraint, near the limit it does."""
    roomy = antenna_run(kit, workdir, 150.0)[2]
    tight = antenna_run(kit, workdir, 199.5)[2]
    assert roomy.report["antenna_rules"] == 0
    assert tight.report["antenna_rules"] >= 1


# The coordinate-order script of the test flow on the same layouts
def run_script(layout, folder):
    import subprocess
    import sys

    from conftest import ROOT

    script = ROOT / "flow" / "scripts" / "coordinate_vias.py"
    if not script.is_file():
        pytest.fail(f"{script} does not exist")
    folder = pathlib.Path(folder)
    snapshot = layout.write(folder / "snapshot")
    changes = folder / "script_changes.jsonl"
    result = subprocess.run([sys.executable, str(script), str(snapshot), str(changes)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = [json.loads(line) for line in changes.read_text().splitlines()]
    assert lines[0]["record"] == "header"
    return [line for line in lines[1:] if line["record"] == "via"]


def test_coordinate_order_takes_the_first_legal_site(kit, workdir):
    layout, info = cases.coordinate_trap(pairs=6)
    records = run_script(layout, workdir)
    taken = doubled_records(records)
    assert len(taken) == 6
    for (p_net, p_at), (q_net, q_at) in info["pairs"]:
        assert taken[(p_net, p_at)]["direction"] == "E"
        assert (q_net, q_at) not in taken


def test_tool_beats_the_script_by_the_via_bar(kit, workdir):
    layout, _ = cases.coordinate_trap(pairs=6)
    script = run_script(layout, workdir / "script")
    tool, _ = run_vias(kit, layout, workdir / "tool")
    assert len(tool.records) >= 1.05 * len(script)


def test_script_keeps_adjacent_cuts_legal(kit, workdir):
    layout, _ = cases.adjacent_cuts()
    records = run_script(layout, workdir)
    from alruba_fin.snapshot import load_snapshot
    snapshot = load_snapshot(workdir / "snapshot")
    assert len(records) == 1
    check_cut_rules(final_cuts(snapshot, records))


def test_timed_out_tool_never_falls_below_the_script(kit, workdir):
    script = run_script(contested(), workdir / "script")
    short, snapshot = run_vias(kit, contested(), workdir / "short", via_solver_time=1e-9)
    assert short.report["components"]["timed_out"]
    assert len(short.records) >= len(script)
    check_cut_rules(final_cuts(snapshot, run_script(contested(), workdir / "again")))


def doubled_records(records):
    return {(record["net"], tuple(record["at"])): record for record in records}
