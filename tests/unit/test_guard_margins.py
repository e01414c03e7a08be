"""Margins of the timing guard."""

import json
import pathlib
import time
import types

import pytest

from alruba_fin import cli, config, run, timing
from alruba_fin import kit as kits
from alruba_fin.context import StepResult
from test_timing_budget import PS, make_view, path

PERIOD = 2.0
BAR = 0.02 * PERIOD
MARGIN = 0.1 * BAR


class CapModel:
    """A picosecond per femtofarad and nothing for a change of resistance, at every corner."""

    fallbacks = 0

    def __init__(self, *args, **kwargs):
        pass

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return {"slow": added_cap_ff * PS, "fast": added_cap_ff * PS}

    def pin_cap_ff(self, master, pin):
        return 1.0


# Hold budget of a second cut on a capture clock leaf

def clock_paths(data, capture):
    return {check: path([data], ["leaf_launch", "clock_root"], [capture, "clock_root"])
            for check in ("setup", "hold")}


def hold_view(worst, others):
    """Flop w/D has the view's worst hold slack; each other flop captures on its own leaf."""
    endpoints = [("w/D", 1.0, worst, clock_paths("data_w", "leaf_w"))]
    for name, hold in others.items():
        endpoints.append((f"{name}/D", 1.0, hold, clock_paths(f"data_{name}", f"leaf_{name}")))
    return make_view(endpoints, period=7.0, corner="fast", name="func-fast")


def cut_cost(budget, net):
    """A second cut that the plain extraction sees as no change and the all-metal copy as 1 ps slower."""
    return budget.cost_both(net, metal_cap_ff=1.0)


def test_the_cut_costs_nothing_plain_and_a_picosecond_with_all_metal():
    budget = timing.Budget([hold_view(20 * PS, {})], CapModel())
    delay = cut_cost(budget, "leaf_w")["func-fast"]
    assert delay.plain == pytest.approx(0.0)
    assert delay.metal == pytest.approx(1 * PS)


def test_a_capture_cut_at_the_worst_hold_endpoint_is_refused():
    budget = timing.Budget([hold_view(20 * PS, {"far": 26 * PS})], CapModel())
    before = list(budget.views["func-fast"].left)

    # The plain figure alone would pass, so the refusal comes from the all-metal copy
    assert budget.fits("leaf_w", {"func-fast": 0.0})
    assert not budget.try_charge("leaf_w", cut_cost(budget, "leaf_w"))
    assert budget.refused == 1
    assert budget.views["func-fast"].left == before

    refusal = budget.refusals("leaf_w", cut_cost(budget, "leaf_w"))[0]
    assert (refusal["view"], refusal["check"], refusal["endpoint"], refusal["role"]) == \
        ("func-fast", "hold", "w/D", "capture")
    assert refusal["harm_ns"] == pytest.approx(1 * PS)
    assert refusal["left_ns"] == pytest.approx(0.0)
    assert budget.headroom("leaf_w")["func-fast"][0] == pytest.approx(0.0)


def test_an_endpoint_inside_the_hold_margin_of_the_worst_gets_no_budget():
    budget = timing.Budget([hold_view(20 * PS, {"near": 20.3 * PS})], CapModel())
    assert not budget.try_charge("leaf_near", cut_cost(budget, "leaf_near"))

    # Its 0.3 ps lead over the worst is not for spending either
    assert not budget.try_charge("leaf_near", {"func-fast": timing.Extractions(0.0, 0.2 * PS)})
    assert budget.headroom("leaf_near")["func-fast"][0] == pytest.approx(0.0)
    assert budget.refusals("leaf_near", cut_cost(budget, "leaf_near"))[0]["endpoint"] == "near/D"


def test_an_endpoint_well_above_the_worst_takes_a_picosecond():
    budget = timing.Budget([hold_view(20 * PS, {"near": 20.3 * PS, "far": 26 * PS})], CapModel())

    # Six picoseconds above the worst, less the half picosecond margin
    assert budget.headroom("leaf_far")["func-fast"][0] == pytest.approx(5.5 * PS)
    assert budget.try_charge("leaf_far", cut_cost(budget, "leaf_far"))
    assert budget.headroom("leaf_far")["func-fast"][0] == pytest.approx(4.5 * PS)
    assert budget.charged == 1


def test_an_endpoint_failing_hold_in_r0_gets_no_hold_budget():
    """The worst is -3 ps, so the floor is zero: the flop at -1 ps has nothing, the one at +3 ps 2.5 ps."""
    budget = timing.Budget([hold_view(-3 * PS, {"failing": -1 * PS, "passing": 3 * PS})], CapModel())
    assert not budget.try_charge("leaf_failing", cut_cost(budget, "leaf_failing"))
    assert not budget.try_charge("leaf_failing", {"func-fast": timing.Extractions(0.0, 0.1 * PS)})
    assert budget.headroom("leaf_failing")["func-fast"][0] == pytest.approx(0.0)
    assert budget.headroom("leaf_passing")["func-fast"][0] == pytest.approx(2.5 * PS)
    assert budget.try_charge("leaf_passing", cut_cost(budget, "leaf_passing"))


# Verdicts at the end of the guard

def verdicts(before, after):
    """(check, verdict) of each view that the judge would fail or could fail."""
    baseline = timing.TimingViews({"func-slow": before})
    current = timing.TimingViews({"func-slow": after})
    return [(miss.check, miss.verdict) for miss in timing.final_misses(baseline, current)]


SETUP_CASES = [(0.5, []), (0.85, []), (0.95, [("setup", "inside")]), (1.0, [("setup", "inside")]),
               (1.05, [("setup", "inside")]), (1.15, [("setup", "over")]), (1.5, [("setup", "over")])]


def test_the_margins_are_a_tenth_of_the_setup_bar_and_half_a_picosecond_of_hold():
    margins = timing.view_margins(make_view([("r/D", 0.1, 0.1, {})], period=PERIOD))
    assert margins["setup"] == (pytest.approx(BAR), pytest.approx(MARGIN))
    assert margins["hold"][1] == pytest.approx(0.5 * PS)


@pytest.mark.parametrize("lost, expected", SETUP_CASES)
def test_setup_worst_slack_verdict(lost, expected):
    """R0 fails setup by 100 ps on a 2 ns period, so the bar is 40 ps and the margin 4 ps."""
    paths = {"setup": path(["d"])}
    before = make_view([("r/D", -0.1, 20 * PS, paths)], period=PERIOD)
    after = make_view([("r/D", -0.1 - lost * BAR, 22 * PS, paths)], period=PERIOD)
    assert verdicts(before, after) == expected


@pytest.mark.parametrize("lost, expected", SETUP_CASES)
def test_setup_tns_verdict(lost, expected):
    """The worst endpoint a/D keeps its slack, and b/D alone moves the TNS."""
    paths = {"setup": path(["d"])}
    before = make_view([("a/D", -0.2, 20 * PS, paths), ("b/D", -0.05, 20 * PS, paths)], period=PERIOD)
    after = make_view([("a/D", -0.2, 22 * PS, paths), ("b/D", -0.05 - lost * BAR, 22 * PS, paths)],
                      period=PERIOD)
    assert after.setup_worst_ns == before.setup_worst_ns
    assert after.setup_tns_ns - before.setup_tns_ns == pytest.approx(-lost * BAR)
    assert verdicts(before, after) == expected


# A hold view that lost nothing passes, one that lost under the margin is inside
HOLD_CASES = [(2 * PS, []), (0.2 * PS, []), (0.0, []), (-0.3 * PS, [("hold", "inside")]),
              (-0.7 * PS, [("hold", "over")]), (-2 * PS, [("hold", "over")])]


@pytest.mark.parametrize("gained, expected", HOLD_CASES)
def test_hold_worst_slack_verdict(gained, expected):
    paths = {"hold": path(["d"])}
    before = make_view([("r/D", 0.5, 20 * PS, paths)], period=PERIOD)
    after = make_view([("r/D", 0.5, 20 * PS + gained, paths)], period=PERIOD)
    assert verdicts(before, after) == expected


@pytest.mark.parametrize("gained, expected", HOLD_CASES)
def test_hold_tns_verdict(gained, expected):
    """The worst flop a/D gains 2 ps in every case, and b/D sets the TNS change."""
    paths = {"hold": path(["d"])}
    before = make_view([("a/D", 0.5, -10 * PS, paths), ("b/D", 0.5, -1 * PS, paths),
                        ("c/D", 0.5, 20 * PS, paths)], period=PERIOD)
    after = make_view([("a/D", 0.5, -8 * PS, paths), ("b/D", 0.5, -1 * PS + gained - 2 * PS, paths),
                       ("c/D", 0.5, 20 * PS, paths)], period=PERIOD)
    assert after.hold_worst_ns == pytest.approx(-8 * PS)
    assert after.hold_tns_ns - before.hold_tns_ns == pytest.approx(gained)
    assert verdicts(before, after) == expected


# A guard run that ends inside the margin

DIODE = {"record": "diode", "inst": "antenna_1", "master": "sg13g2_antennanp", "origin": [1000, 2000],
         "orient": "R0", "net": "d", "pin": "A", "replaces": ["filler_7"], "fillers": []}


def diode_case(monkeypatch, tmp_path):
    """A diode that the guard may not undo slows the critical data net d by 1.9% of the period.

    Setup then lies inside the margin of its bar, and hold gains as much.
    """
    paths = {check: path(["d"], ["clk"], ["clk"]) for check in ("setup", "hold")}
    lost = 0.95 * BAR
    routed = make_view([("r/D", -0.1, 20 * PS, paths)], nets={"d": [-0.1, 20 * PS, 2.0, "u1/Y"]},
                       period=PERIOD)
    edited = make_view([("r/D", -0.1 - lost, 20 * PS + lost, paths)],
                       nets={"d": [-0.1 - lost, 20 * PS + lost, 3.0, "u1/Y"]}, period=PERIOD)
    timed = []

    def fake_time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None,
                           fill="extracted", workers=4, timeout=None):
        timed.append(pathlib.Path(folder).name)
        has_diode = "diode" in str(database)
        return timing.TimingViews({"func-slow": edited if has_diode else routed})

    def writer(records, folder, gds=False):
        kinds = sorted(record["record"] for record in records)
        return pathlib.Path(folder) / ("_".join(kinds) or "none") / "6_final.odb"

    lef = tmp_path / "tech.lef"
    lef.write_text("LAYER Via1\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via1\n")
    monkeypatch.setattr(timing, "time_database", fake_time_database)
    monkeypatch.setattr(timing, "CostModel", CapModel)
    return lef, writer, timed


def guard_settings(lef):
    return {"corners": [{"name": "slow", "role": "slow", "liberty": [], "spef": "", "rcx_rules": "x.rules"}],
            "modes": [{"name": "func", "sdc": []}], "tech_lef": str(lef), "database": "r0.odb"}


def test_a_guard_that_cannot_undo_the_loss_lists_the_view_inside_its_margin(tmp_path, monkeypatch):
    lef, writer, timed = diode_case(monkeypatch, tmp_path)
    snapshot = {"nets": {"d": {"name": "d", "shapes": [], "terms": [], "wire": []}},
                "meta": {"dbu_per_micron": 1000, "layers": []}, "vias": {}}
    context = types.SimpleNamespace(settings=guard_settings(lef), snapshot=snapshot, reference=None,
                                    records=[DIODE], workdir=tmp_path / "work", timing_folder=tmp_path / "timing",
                                    scratch_database=writer, seconds_left=lambda: 3600.0,
                                    deadline=time.monotonic() + 3600)
    result = timing.guard(context)
    report = result.report

    # The guard aims at 1.8%, so it sees a miss, and a diode is never undone
    assert [miss["check"] for miss in report["rounds"][0]["misses"]] == ["setup"]
    assert report["undone"] == {}
    assert result.records == [DIODE]
    assert "r0" in timed and "round1" in timed

    assert report["still_over"] == []
    assert [(entry["view"], entry["check"], entry["verdict"]) for entry in report["inside_margin"]] == \
        [("func-slow", "setup", "inside")]
    entry = report["inside_margin"][0]
    assert entry["worst_ns"] == pytest.approx(-0.1 - 0.95 * BAR)
    assert entry["worst_floor_ns"] == pytest.approx(-0.1 - BAR)
    assert entry["margin_ns"] == pytest.approx(MARGIN)


class FakeOpenRoad:
    """Stands in for the snapshot export, which is all that the run asks of openroad before its steps."""

    def __init__(self, log_folder, binary="openroad"):
        self.log_folder = pathlib.Path(log_folder)
        self.count = 0

    def run(self, script, args=(), timeout=None, python=None, env=None):
        assert script == "export.py"
        pathlib.Path(args[1]).mkdir(parents=True)
        self.log_folder.mkdir(parents=True, exist_ok=True)
        self.count += 1
        log = self.log_folder / f"{self.count:02d}_export.log"
        log.write_text("")
        return log


class FakeLayoutWriter:
    """Replays nothing: the scratch databases are names that the fake timer reads."""

    def __init__(self, settings, openroad, scratch, header=None):
        self.header = header
        self.written = []

    def scratch_database(self, records, folder, gds=False):
        kinds = sorted(record["record"] for record in records)
        return pathlib.Path(folder) / ("_".join(kinds) or "none") / "6_final.odb"

    def write(self, changes_path, folder, with_gds=True):
        self.written.append(pathlib.Path(changes_path))
        return {"output_fingerprint": "sha256:" + "1" * 64, "cuts": {}}


def test_a_run_whose_guard_ends_inside_the_margin_exits_five(tmp_path, monkeypatch, capsys):
    """run.run maps the report to the status only at the end of a whole run, so the run is driven with
    openroad, the layout writer and the snapshot stubbed out, the antenna step giving the diode, and
    the real guard."""
    lef, _, timed = diode_case(monkeypatch, tmp_path)
    corner = types.SimpleNamespace(name="slow", role="slow", rc="max", liberty=[], spef=tmp_path / "r0.spef",
                                   rcx_rules="x.rules")
    settings = types.SimpleNamespace(path=tmp_path / "block.toml", database=tmp_path / "r0.odb",
                                     kit="ihp-sg13g2", rules=tmp_path / "rules.toml", tech_lef=str(lef),
                                     corners=[corner], modes=[types.SimpleNamespace(name="func", sdc=[])],
                                     steps=["antenna", "guard"], dont_touch=[], time_limit_min=30,
                                     output=tmp_path / "out")
    snapshot = types.SimpleNamespace(block="blk", fingerprint="sha256:" + "0" * 64, dbu=1000, insts={},
                                     nets={"d": types.SimpleNamespace(name="d", wire=[], special=False,
                                                                      shapes=[], terms=[])},
                                     meta={"dbu_per_micron": 1000, "layers": []}, vias={})
    steps = {"antenna": lambda context: StepResult(records=[DIODE], report={"repaired": 1}),
             "guard": timing.guard}

    monkeypatch.setattr(config, "load_settings", lambda path: settings)
    monkeypatch.setattr(config, "check_spef", lambda *args: None)
    monkeypatch.setattr(kits, "load_kit", lambda path, name: None)
    monkeypatch.setattr(run, "OpenRoad", FakeOpenRoad)
    monkeypatch.setattr(run, "LayoutWriter", FakeLayoutWriter)
    monkeypatch.setattr(run, "load_snapshot", lambda folder: snapshot)
    monkeypatch.setattr(run, "step_function", lambda step: steps[step])
    monkeypatch.setattr(timing, "time_reference", lambda context: None)

    assert cli.main(["run", str(settings.path)]) == run.INSIDE_MARGIN == 5
    out = capsys.readouterr().out
    assert "the guard ended setup func-slow inside its margin of the bar" in out
    assert "round1" in timed

    report = json.loads((tmp_path / "out" / "report.json").read_text())
    assert report["status"] == "inside margin"
    assert report["timing"]["still_over"] == []
    assert [(entry["view"], entry["check"]) for entry in report["timing"]["inside_margin"]] == \
        [("func-slow", "setup")]
