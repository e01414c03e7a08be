"""bars.py on made-up figures: each bar met or missed, and unreadable input refused."""

import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow" / "scripts"))
import bars  # noqa: E402

VIEW = {"setup_wns": 0.10, "setup_tns": 0.0, "hold_wns": 0.05, "hold_tns": 0.0}


def stage(tns=VIEW, drc=(), antenna_nets=(), area=1000.0, lvs=(), grid=()):
    checks = {name: {"status": "pass", "failing": []} for name in ("routing", "placement", "antenna")}
    connected = {name: {"status": "fail" if failing else "pass", "failing": list(failing)}
                 for name, failing in (("lvs", lvs), ("grid", grid))}
    return {
        "failed": [],
        "signoff_layout": {"figures": {"period_ns": 8.0, "cell_area_um2": area}, "checks": checks},
        "signoff_drc": {"checks": {"drc": {"status": "fail" if drc else "pass",
                                           "failing": [f"{rule}: text" for rule in drc]}}},
        "tns": {"func/slow": dict(tns)},
        "antennas": {"check_antennas": {}, "decks": {"kit": {"nets": {net: {} for net in antenna_nets}}}},
        "signoff_equiv": {"checks": {"equiv": {"status": "pass", "failing": []}}},
        "signoff_lvs_grid": {"checks": connected},
    }


def block(tmp_path, tool=1100, script=1000, stock=1000, fin=None, r0=None, metal=None, clock=(0, 0, 0)):
    (tmp_path / "fin").mkdir()
    (tmp_path / "fin" / "report.json").write_text(json.dumps({"antenna": {"unfixable": []}}))
    (tmp_path / "fin.time").write_text("finish_block: alruba-fin run took 1200 s\n")
    (tmp_path / "vias.txt").write_text(
        f"tool   count_vias signal_single=2000 signal_doubled={tool} clock_single=90 clock_doubled={clock[0]}\n"
        f"script count_vias signal_single=2000 signal_doubled={script} clock_single=90 clock_doubled={clock[1]}\n"
        f"stock  count_vias signal_single=2000 signal_doubled={stock} clock_single=90 clock_doubled={clock[2]}\n")
    for name, found in (("r0", r0 or stage(drc=["rule/M2.j"])), ("fin", fin or stage()), ("noedit", stage())):
        (tmp_path / f"figures-{name}.json").write_text(json.dumps(found))
    (tmp_path / "measure").mkdir()
    for name, views in (("r0", {"func/slow": VIEW}), ("fin", metal or {"func/slow": VIEW})):
        (tmp_path / "measure" / f"{name}-all-metal.json").write_text(json.dumps(views))
    return tmp_path


def met(rows):
    return {row["bar"]: row["met"] for row in rows}


def test_all_bars_met(tmp_path):
    assert all(met(bars.judge(block(tmp_path))).values())


def test_via_bar_uses_the_higher_script_count(tmp_path):
    assert not met(bars.judge(block(tmp_path, tool=1100, script=1000, stock=1060)))["vias"]


def test_clock_target_uses_the_higher_script_count(tmp_path):
    rows = bars.judge(block(tmp_path, clock=(60, 50, 61)))
    clock = [row for row in rows if row["bar"] == "clock vias"]
    assert len(clock) == 1 and not clock[0]["met"] and clock[0]["kind"] == "target"
    assert "61" in clock[0]["target"]


def test_clock_target_met_and_kept_apart_from_the_bars(tmp_path, capsys):
    build = block(tmp_path, clock=(61, 50, 61))
    assert met(bars.judge(build))["clock vias"]
    (tmp_path / "short").mkdir()
    build = block(tmp_path / "short", clock=(10, 50, 61))
    # a missed target is printed, and does not fail the bars
    assert bars.main(["x", "--folder", str(build), "--fail-on-miss"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[-2].startswith("bars: ") and lines[-2].endswith(", 0 missed")
    assert lines[-1] == "project targets: 0 met, 1 missed"
    assert any(line.startswith("clock vias") and "MISSED" in line and "(target: " in line for line in lines)


def test_missing_clock_count_is_refused(tmp_path):
    build = block(tmp_path)
    text = (build / "vias.txt").read_text().replace(" clock_doubled=0", "")
    (build / "vias.txt").write_text(text)
    with pytest.raises(bars.Missing):
        bars.judge(build)


def test_density_and_new_drc_are_missed(tmp_path):
    rows = met(bars.judge(block(tmp_path, fin=stage(drc=["rule/M2Fil.h", "rule/V2.b"]))))
    assert not rows["fill"] and not rows["drc"]


def test_setup_loss_beyond_two_percent_is_missed(tmp_path):
    worse = dict(VIEW, setup_wns=0.10 - 0.17)
    assert not met(bars.judge(block(tmp_path, fin=stage(tns=worse))))["setup func/slow"]


def test_antenna_net_left_is_missed(tmp_path):
    assert not met(bars.judge(block(tmp_path, fin=stage(antenna_nets=["n1"]))))["antennas"]


def test_missing_figures_are_refused(tmp_path):
    build = block(tmp_path)
    (build / "figures-noedit.json").unlink()
    with pytest.raises(FileNotFoundError):
        bars.judge(build)


def test_figures_that_could_not_run_are_refused(tmp_path):
    found = stage()
    found["failed"] = ["signoff fin drc wrote no report.json"]
    with pytest.raises(bars.Missing):
        bars.judge(block(tmp_path, fin=found))


def test_a_missed_bar_fails_only_when_asked(tmp_path, capsys):
    build = block(tmp_path, fin=stage(tns=dict(VIEW, hold_wns=0.04)))
    assert bars.main(["t", "--folder", str(build)]) == 0
    assert bars.main(["t", "--folder", str(build), "--fail-on-miss"]) == 1
    assert "1 missed" in capsys.readouterr().out
    good = tmp_path / "good"
    good.mkdir()
    assert bars.main(["t", "--folder", str(block(good)), "--fail-on-miss"]) == 0


def test_hold_lost_to_the_metal_view_is_missed(tmp_path):
    """signoff's extraction leaves fill and via metal out; the all-metal views see them."""
    rows = met(bars.judge(block(tmp_path, metal={"func/slow": dict(VIEW, hold_wns=0.049)})))
    assert rows["hold func/slow"] and not rows["hold func/slow, all metal"]
    assert rows["setup func/slow, all metal"]
    assert not any("fill grounded" in bar for bar in rows)


def test_setup_lost_to_the_metal_view_is_missed(tmp_path):
    rows = met(bars.judge(block(tmp_path, metal={"func/slow": dict(VIEW, setup_tns=-0.17)})))
    assert rows["setup func/slow"] and not rows["setup func/slow, all metal"]
    assert rows["hold func/slow, all metal"]


@pytest.mark.parametrize("stage", ["r0", "fin"])
def test_missing_metal_views_are_refused(tmp_path, stage):
    build = block(tmp_path)
    (build / "measure" / f"{stage}-all-metal.json").unlink()
    with pytest.raises(bars.Missing):
        bars.judge(build)


def test_a_view_missing_from_the_finished_metal_views_is_refused(tmp_path):
    with pytest.raises(bars.Missing):
        bars.judge(block(tmp_path, metal={"pixout/slow": VIEW}))


def test_empty_metal_views_of_r0_are_refused(tmp_path):
    build = block(tmp_path)
    (build / "measure" / "r0-all-metal.json").write_text("{}")
    with pytest.raises(bars.Missing):
        bars.judge(build)


SHORT = "shorts: 1 shorts: n1 [u1/Y (10.00, 20.00)] with n2 [u2/Y (11.00, 20.00)]"


def test_a_short_on_the_finished_block_is_missed(tmp_path):
    rows = met(bars.judge(block(tmp_path, fin=stage(lvs=[SHORT]))))
    assert not rows["lvs"] and rows["grid"]


def test_a_supply_pin_off_the_grid_is_missed(tmp_path):
    rows = met(bars.judge(block(tmp_path, fin=stage(grid=["pins: 1 supply pins are on no net of their kind: ANTENNA_1/VSS"]))))
    assert not rows["grid"] and rows["lvs"]


def test_a_failure_of_r0_stays_a_fact(tmp_path):
    rows = bars.judge(block(tmp_path, r0=stage(drc=["rule/M2.j"], lvs=[SHORT]), fin=stage(lvs=[SHORT])))
    lvs = next(row for row in rows if row["bar"] == "lvs")
    assert lvs["met"] and "R0 fails" in lvs["figure"]


def test_a_new_item_beside_a_failure_of_r0_is_missed(tmp_path):
    other = SHORT.replace("n2", "n3")
    rows = met(bars.judge(block(tmp_path, r0=stage(drc=["rule/M2.j"], lvs=[SHORT]), fin=stage(lvs=[SHORT, other]))))
    assert not rows["lvs"]


def test_a_check_that_could_not_run_is_missed(tmp_path):
    found = stage()
    found["signoff_lvs_grid"]["checks"]["lvs"] = {"status": "error", "failing": ["run: Magic did not write imgpipe.ext"]}
    rows = bars.judge(block(tmp_path, fin=found))
    lvs = next(row for row in rows if row["bar"] == "lvs")
    assert not lvs["met"] and "error" in lvs["figure"]


@pytest.mark.parametrize("which", ["r0", "fin"])
def test_a_missing_grid_result_is_missed(tmp_path, which):
    found = stage(drc=["rule/M2.j"]) if which == "r0" else stage()
    del found["signoff_lvs_grid"]["checks"]["grid"]
    rows = met(bars.judge(block(tmp_path, **{which: found})))
    assert not rows["grid"] and rows["lvs"]


def test_figures_without_the_lvs_and_grid_section_are_missed(tmp_path):
    found = stage()
    del found["signoff_lvs_grid"]
    rows = met(bars.judge(block(tmp_path, fin=found)))
    assert not rows["lvs"] and not rows["grid"]


def test_metal_rows_judge_a_planted_stage_against_r0(tmp_path):
    build = block(tmp_path)
    (build / "measure" / "planted-all-metal.json").write_text(json.dumps({"func/slow": dict(VIEW, setup_wns=-0.1)}))
    r0, noedit = stage(drc=["rule/M2.j"]), stage()
    rows = {row["bar"]: row["met"] for row in bars.metal_rows(build, r0, noedit, "planted")}
    assert rows == {"setup func/slow, all metal": False, "hold func/slow, all metal": True}
    with pytest.raises(bars.Missing):
        bars.metal_rows(build, r0, noedit, "absent")
