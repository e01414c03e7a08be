"""The via counter on the routed development block, run in openroad as the bar is judged."""

import re
import shutil
import subprocess
import sys

import pytest

pytestmark = pytest.mark.needs_openroad

from test_vias_layouts import ROOT

COUNTER = ROOT / "flow" / "scripts" / "count_vias.py"
SCRIPT = ROOT / "flow" / "scripts" / "coordinate_vias.py"
EXPORT = ROOT / "alruba_fin" / "odb" / "export.py"
APPLY = ROOT / "alruba_fin" / "odb" / "apply.py"
DEV = ROOT / "build" / "dev-gcd" / "r0" / "6_final.odb"


def openroad(*args, timeout=900, tcl=False):
    binary = shutil.which("openroad")
    if binary is None:
        pytest.fail("openroad is not on PATH, so this test cannot run")
    command = [binary, "-exit", "-no_init", "-no_splash"] + ([] if tcl else ["-python"]) + [str(a) for a in args]
    return subprocess.run(command, capture_output=True, text=True, timeout=timeout)


def count(reference, judged):
    result = openroad(COUNTER, reference, judged)
    match = re.search(r"^count_vias signal_single=(\d+) signal_doubled=(\d+) clock_single=(\d+) "
                      r"clock_doubled=(\d+)$", result.stdout, re.M)
    assert result.returncode == 0 and match, result.stdout + result.stderr
    return tuple(map(int, match.groups()))


@pytest.fixture(scope="module")
def work(tmp_path_factory):
    if not DEV.is_file():
        pytest.fail(f"the development block {DEV} is missing, so this test cannot run")
    return tmp_path_factory.mktemp("count")


@pytest.fixture(scope="module")
def snapshot(work):
    folder = work / "snapshot"
    result = openroad(EXPORT, DEV, folder)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


@pytest.fixture(scope="module")
def script_run(work, snapshot):
    """The coordinate-order script's change list, replayed on a fresh copy of the block."""
    changes = work / "script.jsonl"
    result = subprocess.run([sys.executable, SCRIPT, snapshot, changes, "--workers", "4"],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    doubled = int(re.search(r"\bdoubled=(\d+)", result.stdout).group(1))
    replayed = work / "script"
    result = openroad(APPLY, changes, DEV, replayed)
    assert result.returncode == 0, result.stdout + result.stderr
    return changes, replayed / "6_final.odb", doubled


def test_nothing_is_doubled_in_r0_itself(snapshot):
    from alruba_fin.kit import load_kit
    from alruba_fin.snapshot import load_snapshot
    from alruba_fin.vias import single_vias

    signal_single, signal_doubled, clock_single, clock_doubled = count(DEV, DEV)
    vias, _ = single_vias(load_snapshot(snapshot), {}, load_kit(ROOT / "kit" / "ihp-sg13g2.toml"))
    assert signal_single + clock_single == len(vias)
    assert signal_single > 0 and clock_single > 0
    assert signal_doubled == clock_doubled == 0


def test_counter_sees_every_second_cut_of_a_replayed_list(script_run):
    changes, judged, doubled = script_run
    signal_single, signal_doubled, clock_single, clock_doubled = count(DEV, judged)
    assert doubled > 0
    assert signal_doubled + clock_doubled == doubled
    assert signal_doubled <= signal_single and clock_doubled <= clock_single


def test_script_refuses_a_missing_kit_file(work, snapshot):
    result = subprocess.run([sys.executable, SCRIPT, snapshot, work / "none.jsonl", "--kit", work / "none.toml"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 2 and "kit rule file is missing" in result.stdout
    assert not (work / "none.jsonl").exists()


def test_counter_refuses_what_it_cannot_read(work):
    bad = work / "bad.odb"
    bad.write_text("not a database\n")
    for judged, message in ((work / "missing.odb", "not found"), (bad, "not an OpenDB database")):
        result = openroad(COUNTER, DEV, judged)
        assert result.returncode == 2, result.stdout + result.stderr
        assert message in result.stdout
    result = openroad(COUNTER, DEV)
    assert result.returncode == 2 and "usage" in result.stdout
