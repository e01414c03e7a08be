"""Plant every fault of the table in its own copy of the repository and run its check."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).resolve().parent / "table.csv"
COLUMNS = ["id", "draw", "file", "line", "operator", "mutated", "check", "status"]
# pytest exits with 1 when a test failed; 2 to 5 mean it was interrupted, broke
# down, was misused or collected nothing, and none of these is a catch.
TEST_FAILED = 1

# A check written "lane NAME: COMMAND" needs a block that only that CI lane
# builds. The tests lane plants the row to see that its line is still there,
# then hands it over; the lane's script runs it with --lane NAME, where the
# command gets the same exit codes as pytest (1 when the fault shows).
LANE_CHECK = re.compile(r"^lane (\w+): (.+)$")
LANES = {"antenna": "tests/antenna_block.sh"}
LANE_TIMEOUT = 900.0


class RowError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"{path}: fault table not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def repository_files():
    # Untracked files that git does not ignore are taken too, so that a
    # working tree is checked as it stands. A CI checkout has none.
    listed = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z", "--cached", "--others",
                             "--exclude-standard"], capture_output=True, text=True, check=True)
    return sorted({name for name in listed.stdout.split("\0") if name and (ROOT / name).is_file()})


def copy_repository(files, base, name):
    target = base / name
    for file in files:
        destination = target / file
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / file, destination, follow_symlinks=False)
    return target


def plant(copy, row):
    """Replace the row's line, found by its text, with the mutated text."""
    path = copy / row["file"]
    if not path.is_file():
        raise RowError(f"{row['file']} no longer exists: update or retire the row")
    lines = path.read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == row["line"]]
    if len(found) != 1:
        where = "is not" if not found else f"is found {len(found)} times"
        raise RowError(f"the line {row['line']!r} {where} in {row['file']}: update the row")
    index = found[0]
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    ending = line[len(line.rstrip("\r\n")):]
    lines[index] = (indent + row["mutated"] if row["mutated"] else "") + ending
    path.write_text("".join(lines))
    if path.suffix == ".py":
        try:
            compile(path.read_text(), str(path), "exec")
        except SyntaxError as error:
            raise RowError(f"the planted {row['file']} does not build ({error.msg}): retire the row")
    return index + 1


def environment(copy):
    paths = [str(copy)] + [part for part in os.environ.get("PYTHONPATH", "").split(os.pathsep) if part]
    return dict(os.environ, PYTHONPATH=os.pathsep.join(paths), PYTHONDONTWRITEBYTECODE="1")


def imports_from(copy):
    """The copy's own alruba_fin must be the one imported, or a fault would go unseen."""
    done = subprocess.run([sys.executable, "-c", "import alruba_fin; print(alruba_fin.__file__)"],
                          cwd=copy, env=environment(copy), capture_output=True, text=True)
    found = pathlib.Path(done.stdout.strip()).resolve() if done.returncode == 0 else None
    if found is None or copy.resolve() not in found.parents:
        raise RowError(f"alruba_fin is imported from {found} instead of the copy {copy}")


def lane_of(row):
    match = LANE_CHECK.match(row["check"])
    return match[1] if match else None


def lane_runner(lane):
    """Why no CI lane runs a lane's rows, or an empty string when one does."""
    script = LANES.get(lane)
    if script is None:
        return f"no CI lane is named {lane}"
    call = f"tests/faults/run.py --lane {lane}"
    if not (ROOT / script).is_file() or call not in (ROOT / script).read_text():
        return f"{script} does not run {call}"
    return ""


def run_check(copy, check, timeout):
    lane = LANE_CHECK.match(check)
    if lane:
        command = ["bash", "-c", lane[2]]
        timeout = max(timeout, LANE_TIMEOUT)
    else:
        command = [sys.executable, "-m", "pytest", "-x", "-q", "-p", "no:cacheprovider",
                   f"--basetemp={copy / '.pytest'}", *shlex.split(check)]
    start = time.monotonic()
    try:
        done = subprocess.run(command, cwd=copy, env=environment(copy), capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start, ""
    return done.returncode, time.monotonic() - start, done.stdout + done.stderr


def describe(status):
    if status is None:
        return "timed out"
    return f"exit {status}" if isinstance(status, int) else status


def last_lines(text, count=3):
    lines = [line for line in text.splitlines() if line.strip()]
    return " | ".join(lines[-count:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    parser.add_argument("--only", nargs="*", help="row ids to run")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", os.cpu_count())))
    parser.add_argument("--timeout", type=float, default=150.0, help="seconds for one check")
    parser.add_argument("--keep", action="store_true", help="keep the copies and check logs")
    parser.add_argument("--record", action="store_true", help="write each row's result into its status")
    parser.add_argument("--lane", help="run the rows that this CI lane runs, and only those")
    arguments = parser.parse_args()

    start = time.monotonic()
    rows = read_table(arguments.table)
    chosen = [row for row in rows if not arguments.only or row["id"] in arguments.only]
    if arguments.only and len(chosen) != len(set(arguments.only)):
        raise SystemExit(f"unknown row ids in {arguments.only}")
    if arguments.lane:
        if arguments.lane not in LANES:
            raise SystemExit(f"no CI lane is named {arguments.lane}")
        chosen = [row for row in chosen if lane_of(row) == arguments.lane]
        if not chosen:
            raise SystemExit(f"no rows for lane {arguments.lane}")
    handing = {row["id"] for row in chosen if lane_of(row) and not arguments.lane}
    files = repository_files()
    base = pathlib.Path(tempfile.mkdtemp(prefix="alruba-fin-faults-"))
    if ROOT.resolve() in base.resolve().parents:
        raise SystemExit(f"the copies at {base} must lie outside the repository")

    # Every check must pass on an unplanted copy first.
    def baseline(numbered):
        number, check = numbered
        copy = copy_repository(files, base, f"clean-{number}")
        try:
            imports_from(copy)
        except RowError as error:
            return check, ("no copy", 0.0, str(error))
        return check, run_check(copy, check, arguments.timeout)

    def planted(row):
        try:
            copy = copy_repository(files, base, row["id"])
            number = plant(copy, row)
            if row["status"].startswith("equivalent"):
                return row, "equivalent", number, 0.0, row["status"]
            if row["id"] in handing:
                cause = lane_runner(lane_of(row))
                if cause:
                    return row, "error", number, 0.0, f"not handed over: {cause}"
                return row, "handed", number, 0.0, f"to lane {lane_of(row)}, run by {LANES[lane_of(row)]}"
            imports_from(copy)
            status, seconds, output = run_check(copy, row["check"], arguments.timeout)
        except RowError as error:
            return row, "error", None, 0.0, str(error)
        if status is None:
            return row, "missed", number, seconds, f"not caught: the check timed out after {seconds:.0f} s"
        if status == TEST_FAILED:
            return row, "caught", number, seconds, last_lines(output, 1)
        if status == 0:
            return row, "missed", number, seconds, "not caught: the check passes with the fault"
        return row, "missed", number, seconds, f"not caught: the check broke down (exit {status}): " \
            + last_lines(output)

    checks = sorted({row["check"] for row in chosen
                     if not row["status"].startswith("equivalent") and row["id"] not in handing})
    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
        clean = pool.map(baseline, enumerate(checks))
        results = list(pool.map(planted, chosen))
        clean = dict(clean)

    caught = missed = errors = equivalent = handed = 0
    verdicts = {}
    for row, verdict, number, seconds, detail in results:
        status, _, output = clean.get(row["check"], (0, 0, ""))
        if verdict == "caught" and status != 0:
            verdict, detail = "missed", f"not caught: the check fails without the fault " \
                f"({describe(status)}): {last_lines(output)}"
        where = f"{row['file']}:{number}" if number else row["file"]
        print(f"{row['id']:4} {verdict:10} {where} {row['operator']} -> {row['check']} "
              f"({seconds:.0f} s) {detail}")
        caught += verdict == "caught"
        missed += verdict == "missed"
        errors += verdict == "error"
        equivalent += verdict == "equivalent"
        handed += verdict == "handed"
        if verdict in ("caught", "missed"):
            verdicts[row["id"]] = "caught" if verdict == "caught" else detail
    for check, (status, seconds, output) in sorted(clean.items()):
        if status != 0:
            print(f"     clean copy: {check} fails without any fault ({describe(status)}): "
                  f"{last_lines(output)}")

    if arguments.record:
        for row in rows:
            verdict = verdicts.get(row["id"], row["status"])
            # A miss keeps the reason written into its row by hand.
            if not (verdict.startswith("not caught") and row["status"].startswith("not caught")):
                row["status"] = verdict
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    if arguments.keep:
        print(f"copies kept in {base}")
    else:
        shutil.rmtree(base, ignore_errors=True)
    lane = f" in lane {arguments.lane}" if arguments.lane else ""
    print(f"faults{lane}: {len(chosen)} rows, {caught} caught, {missed} not caught, {errors} errors, "
          f"{equivalent} equivalent, {handed} handed to a lane, {time.monotonic() - start:.0f} s")
    sys.exit(0 if caught + equivalent + handed == len(chosen) else 1)


if __name__ == "__main__":
    main()
