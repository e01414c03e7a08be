"""Placement of stronger drives on a small routed block built with the kit's cells."""

import pathlib
import sys
import types

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

from tiny_tool import CELL_LEF, ODB, TECH_LEF, openroad  # noqa: E402

from alruba_fin import changes, recovery  # noqa: E402
from alruba_fin.odb import layout  # noqa: E402
from alruba_fin.snapshot import load_snapshot  # noqa: E402
from test_planning_budget import KIT  # noqa: E402
from test_timing_budget import PS, make_view, path  # noqa: E402

pytestmark = pytest.mark.needs_openroad

BLOCK = pathlib.Path(__file__).resolve().parents[1] / "cases" / "swap_block.py"


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("swaps")
    for path in (TECH_LEF, CELL_LEF):
        if not path.is_file():
            pytest.fail(f"{path} is missing (is FLOW_HOME set?), so this test cannot run")
    database = folder / "swaps.odb"
    openroad(BLOCK, TECH_LEF, CELL_LEF, database)
    openroad(ODB / "export.py", database, folder / "snapshot")
    return database, load_snapshot(folder / "snapshot", verify=True)


def pin_shapes(snapshot, swap, pin, layer="Metal1"):
    """The pin's shapes of the swap's new master where the swap puts it."""
    master = snapshot.masters[swap.master]["pins"][pin]["shapes"]
    return [shape[1:] for shape in layout.transform_shapes(swap.orient, swap.origin, master) if shape[0] == layer]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def via_on(snapshot, net, rects):
    """The net's Via1 vias whose cut overlaps any of the rectangles."""
    found = []
    for via in snapshot.nets[net].vias:
        if via["cut_layer"] != "Via1":
            continue
        cut = [via["x"] - 95, via["y"] - 95, via["x"] + 95, via["y"] + 95]
        if any(overlap(cut, rect) for rect in rects):
            found.append(via)
    return found


def target_on(*nets):
    """A setup target in one view whose worst path runs through the nets as data."""
    view = make_view([("end/D", -5 * PS, 0.2, {"setup": path(list(nets), ["clk"], ["clk"])})], period=1.0)
    return {("func-slow", "setup", "end/D"): 5 * PS}, {"func-slow": view}


# Same-origin nand2 swap

def test_nand2_swap_whose_pin_a_moves_off_the_via_is_refused(block):
    """nand2_2's pin A lies right of nand2_1's, and the row leaves room at the cell's own origin alone."""
    _, snapshot = block
    placer = recovery.Placer(snapshot, KIT)
    swap, reason = placer.place("u_nand", "sg13g2_nand2_2")
    assert swap is None
    assert reason == "a via of nand_a on pin A lands outside the new pin"

    # Counted as needing new wiring and timed for the report alone, never a candidate
    report = {}
    targets, planning = target_on("nand_y")
    swaps, blocked = recovery.candidates_for(types.SimpleNamespace(snapshot=snapshot), targets, planning, placer,
                                             {"antenna": set(), "dont_touch": set()}, report)
    assert swaps == []
    assert [(item.inst, item.master) for item in blocked] == [("u_nand", "sg13g2_nand2_2")]
    assert report["path_cells_by_outcome"] == {"stronger drive would need new wiring": 1}


@pytest.mark.xfail(strict=True, reason="recovery does not route yet: a swap whose pin moves off R0's via is "
                                       "refused rather than made with a stub to the new pin")
def test_nand2_swap_routes_only_the_stub_to_the_new_pin(block):
    _, snapshot = block
    swap, reason = recovery.Placer(snapshot, KIT).place("u_nand", "sg13g2_nand2_2")
    assert swap is not None, reason
    assert swap.origin == swap.old_origin
    records = [swap.record(), *getattr(swap, "wiring", [])]
    wiring = [record for record in records if record["record"] == "wiring"]
    assert [(record["net"], record["reason"]) for record in wiring] == [("nand_a", "swap")]

    # R0's via on the old pin A would sit on the new pin Y, so it goes, and every other via stays
    shapes, vias = snapshot.geometry().walk(wiring[0]["wire"])
    old_pin = [shape[1:] for shape in snapshot.insts["u_nand"]["pins"]["A"] if shape[0] == "Metal1"]
    dropped = {(via["name"], via["x"], via["y"]) for via in via_on(snapshot, "nand_a", old_pin)}
    kept = {(via["name"], via["x"], via["y"]) for via in snapshot.nets["nand_a"].vias} - dropped
    assert len(dropped) == 1 and len(kept) == 3
    assert kept <= {(via["name"], via["x"], via["y"]) for via in vias}
    metal1 = [shape[1:] for shape in shapes if shape[0] == "Metal1"]
    assert any(overlap(rect, pin) for rect in metal1 for pin in pin_shapes(snapshot, swap, "A"))
    assert not any(overlap(rect, pin) for rect in metal1 for pin in pin_shapes(snapshot, swap, "Y"))


# Flip-flop swaps

def test_flip_flop_swap_with_its_clock_via_inside_the_new_pin_keeps_every_wire(block, tmp_path):
    """dfrbp_2's CLK pin contains dfrbp_1's, and the D and Q vias lie inside both drives' pins."""
    database, snapshot = block
    swap, reason = recovery.Placer(snapshot, KIT).place("u_flop", "sg13g2_dfrbp_2")
    assert swap is not None, reason
    assert swap.origin == swap.old_origin and swap.replaces == ["f_flop"] and swap.fillers == []
    assert swap.nets == ["flop_clk", "flop_d", "flop_q"]
    clock_pin = pin_shapes(snapshot, swap, "CLK")
    (clock_via,) = via_on(snapshot, "flop_clk", clock_pin)
    cut = [clock_via["x"] - 95, clock_via["y"] - 95, clock_via["x"] + 95, clock_via["y"] + 95]
    assert any(pin[0] <= cut[0] and pin[1] <= cut[1] and cut[2] <= pin[2] and cut[3] <= pin[3] for pin in clock_pin)

    # Replayed on the block, the swap leaves every net's wire as it was and every net joined
    listing = tmp_path / "changes.jsonl"
    changes.write_changes(listing, changes.header(snapshot.block, snapshot.fingerprint), [swap.record()])
    openroad(ODB / "apply.py", listing, database, tmp_path / "out", "--no-def")
    openroad(ODB / "export.py", tmp_path / "out" / "6_final.odb", tmp_path / "after")
    after = load_snapshot(tmp_path / "after")
    assert after.insts["u_flop"]["master"] == "sg13g2_dfrbp_2"
    assert after.insts["u_flop"]["origin"] == snapshot.insts["u_flop"]["origin"]
    assert {name: net.wire for name, net in after.nets.items()} == \
        {name: net.wire for name, net in snapshot.nets.items()}
    assert {name: net.terms for name, net in after.nets.items() if not net.special} == \
        {name: net.terms for name, net in snapshot.nets.items() if not net.special}


def test_flip_flop_swap_whose_clock_pin_would_need_wiring_is_refused(block):
    """The filler room lies left of this flip-flop, so dfrbp_2 must move a site or two, and its CLK pin with it."""
    _, snapshot = block
    placer = recovery.Placer(snapshot, KIT)
    swap, reason = placer.place("u_shift", "sg13g2_dfrbp_2")
    assert swap is None
    assert reason == "a via of shift_clk on pin CLK lands outside the new pin"
    left, right = placer.free_run("u_shift")
    assert [name for *_, name in left] == ["f_shift"] and right == []


# Antenna nets and the fillers reserved for diodes

@pytest.fixture(scope="module")
def exclusions(block):
    _, snapshot = block
    return recovery.antenna_exclusions(types.SimpleNamespace(kit=KIT), snapshot)


def test_violating_net_and_the_fillers_near_its_gate_are_held_for_antenna_repair(exclusions):
    nets, reserved = exclusions
    assert nets == {"ant_net"}
    # f_near is 4.3 um from the gate, f_far 25 um and f_drv 27 um
    assert "f_near" in reserved
    assert not {"f_far", "f_drv", "f_nand", "f_flop", "f_shift"} & reserved


def test_driver_of_a_violating_net_is_left_to_antenna_repair(block, exclusions):
    """ant_drv would fit inv_2 on its own filler, which no diode needs, yet its net is the antenna step's."""
    _, snapshot = block
    nets, reserved = exclusions
    placer = recovery.Placer(snapshot, KIT, reserved)
    assert placer.place("ant_drv", "sg13g2_inv_2")[0] is not None
    report = {}
    targets, planning = target_on("ant_net", "near_net")
    swaps, blocked = recovery.candidates_for(types.SimpleNamespace(snapshot=snapshot), targets, planning, placer,
                                             {"antenna": nets, "dont_touch": set()}, report)
    assert report["path_cells"] == 2
    assert report["path_cells_by_outcome"]["on a net that antenna repair rewires"] == 1
    assert "ant_drv" not in {swap.inst for swap in swaps + blocked}


def test_filler_reserved_for_a_diode_is_never_taken_by_a_swap(block, exclusions):
    _, snapshot = block
    _, reserved = exclusions
    free = recovery.Placer(snapshot, KIT)
    swap, _ = free.place("near_cell", "sg13g2_inv_2")
    assert swap is not None and swap.replaces == ["f_near"]

    held = recovery.Placer(snapshot, KIT, reserved)
    for master in recovery.stronger_masters("sg13g2_inv_1", snapshot.masters):
        assert held.place("near_cell", master) == (None, "no free filler sites beside the cell")
    targets, planning = target_on("near_net")
    swaps, _ = recovery.candidates_for(types.SimpleNamespace(snapshot=snapshot), targets, planning, held,
                                       {"antenna": set(), "dont_touch": set()}, {})
    assert not any("f_near" in swap.replaces for swap in swaps)


def test_decap_beside_a_cell_is_never_taken(block):
    _, snapshot = block
    assert recovery.Placer(snapshot, KIT).place("decap_cell", "sg13g2_inv_2") == \
        (None, "no free filler sites beside the cell")


def test_each_target_path_cell_is_counted_under_one_outcome(block, exclusions):
    _, snapshot = block
    nets, reserved = exclusions
    report = {}
    targets, planning = target_on("nand_y", "near_net", "ant_net", "flop_q")
    recovery.candidates_for(types.SimpleNamespace(snapshot=snapshot), targets, planning,
                            recovery.Placer(snapshot, KIT, reserved), {"antenna": nets, "dont_touch": set()}, report)
    assert report["path_cells"] == 4
    assert sum(report["path_cells_by_outcome"].values()) == 4
