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


def run_table(path):
    done = subprocess.run([sys.executable, str(FOLDER / "run.py"), "--table", str(path), "--jobs", "4"],
                          capture_output=True, text=True, timeout=300)
    return done.returncode, {line.split()[0]: line for line in done.stdout.splitlines()
                             if line.startswith("T")}, done.stdout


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
