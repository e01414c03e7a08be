"""Swap sessions on the register pair of the timing script's tests, with its SDC and a lumped SPEF."""

import shutil
import types

import pytest

from alruba_fin import recovery, timing
from alruba_fin.context import StepError
from test_timing_openroad import NETS, SLOW, design, spef  # noqa: F401

pytestmark = pytest.mark.needs_openroad


def context_for(design, output):
    (design / "full.spef").write_text(spef(NETS))
    # The sessions read R0's all-metal SPEF where the reference timing leaves it
    metal = output / "work" / "timing" / "r0-metal"
    metal.mkdir(parents=True, exist_ok=True)
    shutil.copy(design / "full.spef", metal / f"slow-{timing.VIEWS[timing.ALL_METAL]}.spef")
    (output / "sessions").mkdir()
    settings = types.SimpleNamespace(
        database=str(design / "pair.odb"), output=str(output),
        corners=[{"name": "slow", "role": "slow", "liberty": [str(SLOW)], "spef": str(design / "full.spef"),
                  "rcx_rules": ""}],
        modes=[{"name": "func", "sdc": [str(design / "pair.sdc")], "vars": {"PERIOD": "1.0"}}])
    return types.SimpleNamespace(settings=settings)


PLANNING = [types.SimpleNamespace(name="func-slow", corner="slow", mode="func")]


def slacks(answers):
    return {name: recovery.slack_changes(text) for name, (_, text) in answers.items()}


def test_try_changes_the_slack_and_commit_keeps_it(design, tmp_path):
    left = {("func-slow", "setup", "second/D"): 0.0, ("func-slow", "hold", "second/D"): 0.0}
    sessions, pairs = recovery.open_sessions(context_for(design, tmp_path), PLANNING, left, tmp_path / "sessions")
    try:
        assert pairs == {"func-slow": ["func-slow-plain", "func-slow-metal"]}
        before = slacks(sessions.ask("baseline"))
        key = ("setup", "second/D")
        assert set(before["func-slow-plain"]) == {key, ("hold", "second/D")}

        # u1's 4 drive loads the launch register's Q with its larger input, so
        # on the same parasitics the path gets slower and hold gains
        other = slacks(sessions.ask("try 0 u2 sg13g2_inv_2"))
        tried = slacks(sessions.ask("try 1 u1 sg13g2_inv_4"))
        for name in pairs["func-slow"]:
            assert tried[name][key] < before[name][key] - 0.010
            assert tried[name][("hold", "second/D")] > before[name][("hold", "second/D")] + 0.005

        # Each try is undone, so the same try answers the same
        assert slacks(sessions.ask("try 2 u2 sg13g2_inv_2")) == other
        assert slacks(sessions.ask("try 3 u1 sg13g2_inv_4")) == tried

        # A commit moves the base: the committed cell changes nothing when tried again
        committed = slacks(sessions.ask("commit u1 sg13g2_inv_4"))
        assert committed == tried
        assert slacks(sessions.ask("try 4 u1 sg13g2_inv_4")) == {name: {} for name in pairs["func-slow"]}
        kept = slacks(sessions.ask("baseline"))
        assert all(kept[name][key] == committed[name][key] for name in pairs["func-slow"])

        # A cell the design does not have is the session's error, and the run's
        with pytest.raises(StepError, match="no cell"):
            sessions.ask("try 5 u9 sg13g2_inv_4")
    finally:
        sessions.close()


def test_session_that_cannot_find_its_watched_pins_stops_the_run(design, tmp_path):
    left = {("func-slow", "setup", "second/D"): 0.0, ("func-slow", "setup", "third/D"): 0.0}
    with pytest.raises(StepError, match="found 1 of 2 pins"):
        recovery.open_sessions(context_for(design, tmp_path), PLANNING, left, tmp_path / "sessions")
