import pytest

from alruba_fin import timing

PS = 1e-3
PITCH = 2000

LIBERTY = r"""
library (clocks) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.05, 0.2");
    index_2 ("0.0, 0.05");
  }
  cell (clkbuf) {
    pin (X) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) { values ("0.02, 0.07", "0.04, 0.09"); }
        rise_transition (delay_2x2) { values ("0.01, 0.11", "0.02, 0.12"); }
      }
    }
    pin (A) { direction : input; capacitance : 0.002; }
  }
  cell (flop) {
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.10, 0.20", "0.12, 0.22"); }
      }
    }
    pin (CLK) { direction : input; capacitance : 0.002; }
  }
}
"""

MASTERS = {"clkbuf": {"pins": {"A": {"direction": "INPUT"}, "X": {"direction": "OUTPUT"}}},
           "flop": {"pins": {"CLK": {"direction": "INPUT"}, "Q": {"direction": "OUTPUT"}}}}
VIAS = {"Via1_1": {"name": "Via1_1", "cut_layer": "Via1", "bottom": "Metal1", "top": "Metal2", "cuts": 1}}


def pad(x, y, half=100):
    return ["Metal1", x - half, y - half, x + half, y + half]


def comb_snapshot(net, driver, sinks):
    """One net driven at the origin on Metal1, a Metal2 trunk east along y = 0, and a Via1 drop to each
    sink's Metal1 pin one micron south of the trunk, PITCH apart."""
    wire = [["PATH", "Metal1", "ROUTED"], ["POINT", 0, 0], ["TECH_VIA", "Via1_1"], ["POINT", len(sinks) * PITCH, 0]]
    insts = {driver: {"name": driver, "master": "clkbuf", "pins": {"X": [pad(0, 0)]}}}
    for number, sink in enumerate(sinks, start=1):
        x = number * PITCH
        wire += [["PATH", "Metal2", "ROUTED"], ["POINT", x, 0], ["TECH_VIA", "Via1_1"], ["POINT", x, -1000]]
        insts[sink] = {"name": sink, "master": "flop", "pins": {"CLK": [pad(x, -1000)]}}
    terms = [[driver, "X"]] + [[sink, "CLK"] for sink in sinks]
    layers = [{"name": name, "type": "ROUTING", "width": 200} for name in timing.METAL_ORDER[:5]]
    return {"nets": {net: {"name": net, "terms": terms, "wire": wire}}, "insts": insts, "masters": MASTERS,
            "vias": VIAS, "meta": {"dbu_per_micron": 1000, "layers": layers}}


def view(endpoints, clock_pins, nets=None, mean_references=None, name="func-fast"):
    ends = [timing.Endpoint(pin, setup, hold, paths) for pin, setup, hold, paths in endpoints]
    setup = min(end.setup for end in ends)
    hold = min(end.hold for end in ends)
    return timing.View(name, "func", name.split("-")[1], 7.0, 0.0, 0.0, 0.0, 0.0, setup, hold, 0.7,
                       nets or {}, ends, clock_pins=clock_pins, mean_references=mean_references or {})


def clock_path(launch, capture, launch_pin, capture_pin, reference=None, data=("d",)):
    return {"data": list(data), "launch": list(launch), "capture": list(capture),
            "launch_pins": {launch_pin: 0.0}, "capture_pin": capture_pin, "reference_pin": reference}


def left(budget, name, check, endpoint):
    entry = budget.views[name]
    return entry.left[entry.owners.index((check, endpoint))]


# Cut off the worst hold flop's path on its leaf net

SINKS = [f"ff{number}" for number in range(20)]
CUT_SINK = 12
LEAF_CHAINS = {f"{sink}/CLK": [["clk_root", "u_leaf", "A"], ["clk_leaf", sink, "CLK"]] for sink in SINKS}
LEAF_CHAINS["ff_launch/CLK"] = [["clk_root", "u_other", "A"], ["clk_other", "ff_launch", "CLK"]]


def leaf_view(worst_hold_flop_margin):
    """ff0 captures from a flop on another leaf; it has the view's worst hold slack unless given a margin."""
    capture_side = ["clk_leaf", "clk_root"]
    launch_side = ["clk_other", "clk_root"]
    endpoints = [("ff0/D", 1.0, 0.02 + worst_hold_flop_margin,
                  {"hold": clock_path(launch_side, capture_side, "ff_launch/CLK", "ff0/CLK")}),
                 (f"ff{CUT_SINK}/D", 1.0, 0.3,
                  {"hold": clock_path(launch_side, capture_side, "ff_launch/CLK", f"ff{CUT_SINK}/CLK")}),
                 ("far/D", 1.0, 0.02, {"hold": {"data": ["far_data"], "launch": [], "capture": []}})]
    nets = {"clk_leaf": [1.0, 0.02, 60.0, "u_leaf/X"]}
    return view(endpoints, LEAF_CHAINS, nets)


def leaf_budget(tmp_path, margin):
    library = tmp_path / "clocks.lib"
    library.write_text(LIBERTY)
    leaf = leaf_view(margin)
    model = timing.CostModel({"fast": [library]}, comb_snapshot("clk_leaf", "u_leaf", SINKS), [leaf])
    return timing.Budget([leaf], model), model


def second_cut(budget):
    via = {"x": (CUT_SINK + 1) * PITCH, "y": 0, "cut_layer": "Via1"}
    return budget.cost_both("clk_leaf", metal_cap_ff=0.2, series_ohm=-10.0, via=via)


def test_leaf_cut_by_another_sink_moves_every_sink_by_its_enclosure(tmp_path):
    budget, model = leaf_budget(tmp_path, 0.0)
    plain, metal = second_cut(budget)["func-fast"]
    assert isinstance(plain, timing.PinDelays) and isinstance(metal, timing.PinDelays)
    assert model.tree_counts["vias_off_tree"] == 0
    assert len(plain) == len(metal) == len(SINKS)

    # Plain extraction speeds the sink behind the via alone
    assert plain[(f"ff{CUT_SINK}", "CLK")] < 0
    assert all(plain[(sink, "CLK")] == 0.0 for number, sink in enumerate(SINKS) if number != CUT_SINK)

    # Enclosure metal slows every other sink, most where it shares most wire with the via
    others = [metal[(sink, "CLK")] for sink in SINKS[:CUT_SINK]]
    assert all(delay > 0 for delay in others)
    assert others == sorted(others) and others[0] < others[-1]
    beyond = [metal[(sink, "CLK")] for sink in SINKS[CUT_SINK + 1:]]
    assert beyond == pytest.approx([beyond[0]] * len(beyond)) and beyond[0] > others[-1]


def test_leaf_cut_is_refused_by_the_worst_hold_flop(tmp_path):
    budget, _ = leaf_budget(tmp_path, 0.0)
    delays = second_cut(budget)
    metal = delays["func-fast"].metal
    assert not budget.fits("clk_leaf", delays)
    entry, = budget.refusals("clk_leaf", delays)
    assert entry["check"] == "hold" and entry["endpoint"] == "ff0/D" and entry["role"] == "clock pins"
    assert entry["capture_load"] == "ff0/CLK" and entry["launch_load"] is None
    assert entry["capture_shift_ns"][0] == 0.0
    assert entry["capture_shift_ns"][1] == pytest.approx(metal[("ff0", "CLK")])
    assert entry["harm_ns"] == pytest.approx(metal[("ff0", "CLK")]) and entry["left_ns"] == 0.0
    assert not budget.try_charge("clk_leaf", delays)
    assert budget.refused == 1


def test_leaf_cut_is_taken_where_the_flop_has_room(tmp_path):
    budget, _ = leaf_budget(tmp_path, 5 * PS)
    delays = second_cut(budget)
    metal = delays["func-fast"].metal
    before = left(budget, "func-fast", "hold", "ff0/D")
    assert budget.refusals("clk_leaf", delays) == []
    assert budget.try_charge("clk_leaf", delays)
    assert left(budget, "func-fast", "hold", "ff0/D") == pytest.approx(before - metal[("ff0", "CLK")])


# Port referenced to the register at the clock's mean arrival

class StubModel:
    """Gives each cut's load-pin delays by via, for both extractions."""

    def __init__(self, delays):
        self.delays = delays

    def pin_delays(self, net, via, added_cap_ff=0.0, series_ohm=0.0):
        plain, metal = self.delays[via]
        return {"fast": metal if added_cap_ff > 0 else plain}


MEAN_LOADS = [["pix_clk", "u_west", "A", 0.25], ["pix_clk", "u_centre", "A", 0.5], ["pix_clk", "u_east", "A", 0.25],
              ["pix_west", "ff_ref", "CLK", 0.125], ["pix_east", "ff_in", "CLK", 0.125]]
PORT_CHAINS = {"ff_ref/CLK": [["pix_clk", "u_west", "A"], ["pix_west", "ff_ref", "CLK"]],
               "ff_in/CLK": [["pix_clk", "u_east", "A"], ["pix_east", "ff_in", "CLK"]]}


def port_budget(offset_ns, delays):
    """ff_in/D takes pixel_in, whose input delay is given against ff_ref/CLK, the at_mean_arrival pick."""
    paths = {"hold": clock_path(["pix_west", "pix_clk"], ["pix_east", "pix_clk"], "ff_ref/CLK", "ff_in/CLK",
                                reference="ff_ref/CLK", data=["pixel_in"])}
    endpoints = [("ff_in/D", 1.0, 0.02 + 10 * PS, paths),
                 ("far/D", 1.0, 0.02, {"hold": {"data": ["far_data"], "launch": [], "capture": []}})]
    means = {"ff_ref/CLK": {"clock": "pix_clk", "offset_ns": offset_ns, "loads": MEAN_LOADS}}
    return timing.Budget([view(endpoints, PORT_CHAINS, mean_references=means)], StubModel(delays))


def centre_cut(shift):
    """A cut whose load-pin delays move only the centre buffer, R0's pick being behind the west one."""
    plain = timing.PinDelays({("u_west", "A"): 0.0, ("u_centre", "A"): shift, ("u_east", "A"): 0.0}, 0.0)
    return {"centre": (plain, plain)}


def test_port_reference_is_charged_the_change_of_the_mean():
    budget = port_budget(0.0, centre_cut(-4 * PS))
    delays = budget.cost_both("pix_clk", metal_cap_ff=0.1, series_ohm=-10.0, via="centre")

    # R0's pick does not move, but half the registers arrive 4 ps earlier
    before = left(budget, "func-fast", "hold", "ff_in/D")
    assert before == pytest.approx(9.5 * PS)
    assert budget.try_charge("pix_clk", delays)
    assert left(budget, "func-fast", "hold", "ff_in/D") == pytest.approx(before - 2 * PS)

    larger = timing.PinDelays({("u_centre", "A"): -20 * PS}, 0.0)
    entry, = budget.refusals("pix_clk", {"func-fast": timing.Extractions(larger, larger)})
    assert entry["role"] == "clock pins" and entry["endpoint"] == "ff_in/D" and entry["check"] == "hold"
    assert entry["launch_load"] == "mean arrival (3 loads)" and entry["capture_load"] == "u_east/A"
    assert entry["launch_shift_ns"] == pytest.approx([-10 * PS, -10 * PS])
    assert entry["capture_shift_ns"] == pytest.approx([0.0, 0.0])
    assert entry["harm_ns"] == pytest.approx(10 * PS) and entry["left_ns"] == pytest.approx(7.5 * PS)


def test_port_reference_later_than_the_mean_gives_up_twice_its_offset():
    # 10 ps above the worst, less the 0.5 ps hold margin and twice the 2 ps offset
    budget = port_budget(2 * PS, centre_cut(-12 * PS))
    assert left(budget, "func-fast", "hold", "ff_in/D") == pytest.approx(5.5 * PS)

    # The mean moves 6 ps, then 5 ps
    assert not budget.try_charge("pix_clk", budget.cost_both("pix_clk", 0.1, -10.0, via="centre"))
    assert budget.try_charge("pix_clk", {"func-fast": timing.PinDelays({("u_centre", "A"): -10 * PS}, 0.0)})
    # A pick earlier than the mean cannot cost an input port hold by being picked again
    assert left(port_budget(-2 * PS, centre_cut(0.0)), "func-fast", "hold", "ff_in/D") == pytest.approx(9.5 * PS)


# Outputs referenced to a forwarded clock

OUTPUTS = [f"dout[{bit}]" for bit in range(4)]
FORWARD_CHAINS = {"out_clk": [["clk_root", "u_forward", "A"], ["out_clk", "PIN", "out_clk"]]}
FORWARD_CHAINS.update({f"ff_out{bit}/CLK": [["clk_root", f"u_leaf{bit % 2}", "A"], [f"clk_leaf{bit % 2}",
                                                                                       f"ff_out{bit}", "CLK"]]
                       for bit in range(4)})


def forward_budget(delays, hold_margin=20 * PS):
    endpoints = []
    for bit, port in enumerate(OUTPUTS):
        check = clock_path([f"clk_leaf{bit % 2}", "clk_root"], ["out_clk", "clk_root"], f"ff_out{bit}/CLK",
                           "out_clk", data=[f"dout{bit}"])
        endpoints.append((port, 0.5 + bit * PS, 0.02 + hold_margin + bit * PS, {"setup": check, "hold": check}))
    endpoints.append(("far/D", 1.0, 0.02, {"hold": {"data": ["far_data"], "launch": [], "capture": []}}))
    return timing.Budget([view(endpoints, FORWARD_CHAINS)], StubModel(delays))


def test_cut_on_the_forwarded_clock_moves_every_output_referenced_to_it():
    at_port = timing.PinDelays({("PIN", "out_clk"): -3 * PS}, 0.0)
    slowed = timing.PinDelays({("PIN", "out_clk"): 2 * PS}, 0.0)
    budget = forward_budget({"port": (at_port, slowed)})
    delays = budget.cost_both("out_clk", metal_cap_ff=0.2, series_ohm=-10.0, via="port")
    setups = [left(budget, "func-fast", "setup", port) for port in OUTPUTS]
    holds = [left(budget, "func-fast", "hold", port) for port in OUTPUTS]
    assert budget.try_charge("out_clk", delays)

    # An earlier capture costs setup, a later one (enclosure metal) costs hold
    assert [left(budget, "func-fast", "setup", port) for port in OUTPUTS] == pytest.approx(
        [value - 3 * PS for value in setups])
    assert [left(budget, "func-fast", "hold", port) for port in OUTPUTS] == pytest.approx(
        [value - 2 * PS for value in holds])

    late = timing.PinDelays({("PIN", "out_clk"): 30 * PS}, 0.0)
    found = budget.refusals("out_clk", {"func-fast": timing.Extractions(late, late)})
    assert {entry["endpoint"] for entry in found} == set(OUTPUTS)
    assert all(entry["role"] == "clock pins" and entry["capture_load"] == "PIN/out_clk" and
               entry["launch_load"] is None and entry["harm_ns"] == pytest.approx(30 * PS) for entry in found)


def test_forwarded_clock_cut_is_refused_by_each_output_without_room():
    buffer_cut = timing.PinDelays({("u_forward", "A"): 3 * PS, ("u_leaf0", "A"): 0.0, ("u_leaf1", "A"): 0.0}, 0.0)
    budget = forward_budget({"root": (buffer_cut, buffer_cut)}, hold_margin=1 * PS)
    delays = budget.cost_both("clk_root", metal_cap_ff=0.2, series_ohm=-10.0, via="root")

    # Hold room is 0.5, 1.5, 2.5 and 3.5 ps, so the last output alone can take a 3 ps later capture
    found = budget.refusals("clk_root", delays)
    assert [entry["endpoint"] for entry in found] == OUTPUTS[:3]
    assert all(entry["check"] == "hold" and entry["role"] == "clock pins" and
               entry["capture_load"] == "u_forward/A" and entry["capture_shift_ns"] == pytest.approx([3 * PS] * 2)
               and entry["launch_load"] == f"u_leaf{bit % 2}/A" for bit, entry in enumerate(found))
    assert not budget.try_charge("clk_root", delays)
