"""The fault runner counts a catch only when the check fails on the planted copy alone."""

import csv
import pathlib
import subprocess
import sys

FOLDER = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(FOLDER))

import run  # noqa: E402

CHECK = "tests/faults/test_via_array.py"


def table(folder, rows):
    path = folder / "table.csv"
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, run.COLUMNS, lineterminator="\n")
        writer.writeheader()
        for number, row in enumerate(rows, start=1):
            writer.writerow(dict({"id": f"T{number}", "draw": "test", "file": "tests/faults/via_array.py",
                                  "operator": "plant", "check": CHECK, "status": "open"}, **row))
    return path


def run_table(path, *options):
    done = subprocess.run([sys.executable, str(FOLDER / "run.py"), "--table", str(path), "--jobs", "4", *options],
                          capture_output=True, text=True, timeout=300)
    return done.returncode, {line.split()[0]: line for line in done.stdout.splitlines()
                             if line.startswith("T")}, done.stdout + done.stderr


def test_caught_and_equivalent_rows_pass(tmp_path):
    path = table(tmp_path, [
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220"},
        {"line": "COUNT = 4", "mutated": "COUNT = 4", "status": "equivalent: the same text"},
    ])
    status, lines, output = run_table(path)
    assert status == 0, output
    assert " caught " in lines["T1"] and " equivalent " in lines["T2"]
    assert "2 rows, 1 caught, 0 not caught, 0 errors, 1 equivalent" in output


def test_every_kind_of_miss_fails_the_run(tmp_path):
    path = table(tmp_path, [
        {"line": "WIDTH_NM = 190", "mutated": "WIDTH_NM = 180"},
        {"line": "SPACE_NM = 300", "mutated": "SPACE_NM = 220"},
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220", "check": CHECK + "::no_such_test"},
        {"line": "COUNT = 4", "mutated": "COUNT = (4"},
    ])
    status, lines, output = run_table(path)
    assert status == 1, output
    assert "not caught: the check passes with the fault" in lines["T1"]
    assert " error " in lines["T2"] and "update the row" in lines["T2"]
    assert "not caught: the check broke down (exit 4)" in lines["T3"]
    assert " error " in lines["T4"] and "does not build" in lines["T4"]
    assert "4 rows, 0 caught, 2 not caught, 2 errors, 0 equivalent" in output


def test_a_check_that_fails_unplanted_catches_nothing(tmp_path):
    broken = tmp_path / "test_always_fails.py"
    broken.write_text("def test_fails():\n    assert False\n")
    path = table(tmp_path, [{"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220",
                             "check": str(broken)}])
    status, lines, output = run_table(path)
    assert status == 1, output
    assert "not caught: the check fails without the fault" in lines["T1"]


# Rows for a CI lane, here with the via array's own check as the lane's command
LANE_CHECK = f"lane antenna: {sys.executable} -m pytest -q -p no:cacheprovider {CHECK}"


def test_lane_rows_are_handed_over_and_their_line_still_checked(tmp_path):
    path = table(tmp_path, [
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220", "check": LANE_CHECK},
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220"},
    ])
    status, lines, output = run_table(path)
    assert status == 0, output
    assert " handed " in lines["T1"] and "to lane antenna, run by tests/antenna_block.sh" in lines["T1"]
    assert " caught " in lines["T2"]
    assert "2 rows, 1 caught, 0 not caught, 0 errors, 0 equivalent, 1 handed to a lane" in output

    moved = table(tmp_path, [{"line": "SPACE_NM = 300", "mutated": "SPACE_NM = 220", "check": LANE_CHECK}])
    status, lines, output = run_table(moved)
    assert status == 1, output
    assert " error " in lines["T1"] and "update the row" in lines["T1"]


def test_a_row_for_a_lane_that_ci_does_not_run_fails(tmp_path):
    path = table(tmp_path, [{"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220",
                             "check": LANE_CHECK.replace("lane antenna", "lane nowhere")}])
    status, lines, output = run_table(path)
    assert status == 1, output
    assert " error " in lines["T1"] and "not handed over: no CI lane is named nowhere" in lines["T1"]


def test_a_lane_runs_its_own_rows_only(tmp_path):
    path = table(tmp_path, [
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220", "check": LANE_CHECK},
        {"line": "WIDTH_NM = 190", "mutated": "WIDTH_NM = 180", "check": LANE_CHECK},
        {"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220"},
    ])
    status, lines, output = run_table(path, "--lane", "antenna")
    assert status == 1, output
    assert " caught " in lines["T1"]
    assert "not caught: the check passes with the fault" in lines["T2"]
    assert "T3" not in lines
    assert "faults in lane antenna: 2 rows, 1 caught, 1 not caught" in output


def test_a_lane_without_rows_fails(tmp_path):
    path = table(tmp_path, [{"line": "SPACE_NM = 290", "mutated": "SPACE_NM = 220"}])
    status, _, output = run_table(path, "--lane", "antenna")
    assert status == 1, output
    assert "no rows for lane antenna" in output
