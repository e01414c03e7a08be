#!/usr/bin/env python3
"""The guard's timing change from R0 against the judge's, view by view, and the tool's exit status
against the judge's timing rows.

usage: agreement.py [--listed] BUILD_FOLDER
--listed: the block's disagreement is a miss listed in the known issues; it is printed and written, and the
exit status is 0
reads BUILD/fin/timing (the guard's views), BUILD/fin.time, BUILD/figures-{r0,fin}.json,
BUILD/measure/{r0,fin}-all-metal.json and BUILD/bars.json; writes BUILD/measure/agreement.json
"""

import json
import math
import re
import sys
from pathlib import Path

# The bar is 2% of the period, and the two copies may differ by a tenth of it on setup and by
# 0.5 ps on hold. These are the specification's figures, which the tool's guard keeps as margins.
BAR_SHARE = 0.02
SETUP_TOLERANCE_PART = 0.1
HOLD_TOLERANCE_NS = 5e-4
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
# exit statuses of alruba-fin
PASSED, OVER, INSIDE = 0, 3, 5


class Failed(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Failed(f"{path} is missing")
    return json.loads(path.read_text())


def guard_views(folder):
    """{(mode, corner): {figure: ns}} of one timing folder of the guard."""
    views = {}
    files = sorted(folder.glob("*.json"))
    if not files:
        raise Failed(f"no timing view under {folder}")
    for path in files:
        view = read_json(path)
        for key in ("mode", "corner", "setup_worst_ns", "setup_tns_ns", "hold_worst_ns", "hold_tns_ns", "period_ns"):
            if key not in view:
                raise Failed(f"{path} gives no {key}")
        views[(view["mode"], view["corner"])] = {
            "setup_wns": view["setup_worst_ns"], "setup_tns": view["setup_tns_ns"],
            "hold_wns": view["hold_worst_ns"], "hold_tns": view["hold_tns_ns"], "period_ns": view["period_ns"]}
    return views


def judge_view(table, mode, corner):
    """The judge's figures of a mode at the signoff corner that the guard's corner names."""
    found = [key for key in table if key.split("/")[0] == mode and key.split("/")[1].startswith(corner + "_")]
    if len(found) != 1:
        raise Failed(f"the judge has {len(found)} views for {mode} at {corner}")
    values = table[found[0]]
    missing = [figure for figure in FIGURES if figure not in values]
    if missing:
        raise Failed(f"the judge's {found[0]} gives no {', '.join(missing)}")
    return found[0], values


def rounds(timing):
    """Timed rounds of the guard, in order: (name, plain folder, all-metal folder)."""
    found = []
    for folder in sorted(timing.glob("round*"), key=lambda path: (len(path.name), path.name)):
        if folder.name.endswith("-metal"):
            continue
        found.append((folder.name, folder, folder.with_name(folder.name + "-metal")))
    if not found:
        raise Failed(f"the guard timed no round under {timing}")
    return found


def exit_status(build):
    text = (build / "fin.time").read_text() if (build / "fin.time").is_file() else ""
    found = re.search(r"exit (\d+)", text)
    if not found:
        raise Failed(f"{build / 'fin.time'} gives no exit status of the tool")
    return int(found.group(1))


def judged_timing(build):
    """Whether the judge met every setup and hold row, and the rows it missed."""
    rows = read_json(build / "bars.json")
    timing = [row for row in rows if row["bar"].startswith(("setup ", "hold "))]
    if not timing:
        raise Failed(f"{build / 'bars.json'} holds no timing row")
    missed = [row["bar"] for row in timing if not row["met"]]
    return not missed, missed


def measure(build):
    timing = build / "fin" / "timing"
    figures = {stage: read_json(build / f"figures-{stage}.json").get("tns") for stage in ("r0", "fin")}
    for stage, table in figures.items():
        if not table:
            raise Failed(f"{build / f'figures-{stage}.json'} holds no timing")
    metal = {stage: read_json(build / "measure" / f"{stage}-all-metal.json") for stage in ("r0", "fin")}
    baseline = {"plain": guard_views(timing / "r0"), "all metal": guard_views(timing / "r0-metal")}
    timed = rounds(timing)

    entries = []
    worst = {"setup": 0.0, "hold": 0.0}
    failures = []
    last = timed[-1][0]
    for name, plain, all_metal in timed:
        now = {"plain": guard_views(plain), "all metal": guard_views(all_metal)}
        for copy, judge in (("plain", figures), ("all metal", metal)):
            for (mode, corner), before in sorted(baseline[copy].items()):
                if (mode, corner) not in now[copy]:
                    raise Failed(f"{name} has no {mode} {corner} view in the {copy} copy")
                after = now[copy][(mode, corner)]
                key, judge_r0 = judge_view(judge["r0"], mode, corner)
                _, judge_fin = judge_view(judge["fin"], mode, corner)
                bar = BAR_SHARE * before["period_ns"]
                row = {"round": name, "copy": copy, "view": key, "bar_ns": round(bar, 6)}
                for figure in FIGURES:
                    guard_change = after[figure] - before[figure]
                    judge_change = judge_fin[figure] - judge_r0[figure]
                    row[figure] = {"guard_ns": round(guard_change, 6), "judge_ns": round(judge_change, 6),
                                   "difference_ns": round(guard_change - judge_change, 6)}
                    if name != last or math.isinf(guard_change):
                        continue
                    check = figure.split("_")[0]
                    tolerance = SETUP_TOLERANCE_PART * bar if check == "setup" else HOLD_TOLERANCE_NS
                    difference = abs(guard_change - judge_change)
                    worst[check] = max(worst[check], difference / tolerance)
                    # the judge reads 0.1 ps, so a difference within its rounding is no disagreement
                    if difference > tolerance + 5e-5:
                        failures.append(f"{key} {copy} {figure}: the guard's change {guard_change * 1000:+.2f} ps, "
                                        f"the judge's {judge_change * 1000:+.2f} ps, apart by more than "
                                        f"{tolerance * 1000:.2f} ps")
                entries.append(row)

    # An undo that the time limit left untimed means the guard never timed the layout the judge reads.
    report = read_json(build / "fin" / "report.json")
    stops = [entry.get("stopped", "") for entry in (report.get("timing") or {}).get("rounds", [])]
    if any("not timed" in stop for stop in stops):
        failures.append(f"the guard's last undo was not timed ({'; '.join(stop for stop in stops if stop)}), so its "
                        f"final round {last} is not the layout that the judge timed")

    status = exit_status(build)
    passed, missed = judged_timing(build)
    if status == PASSED and not passed:
        failures.append(f"the tool exited 0 and the judge missed {', '.join(missed)}")
    elif status == OVER and passed:
        failures.append("the tool exited 3 (over its bar) and the judge met every timing row")
    elif status not in (PASSED, OVER, INSIDE):
        failures.append(f"the tool exited {status}")
    return {"rounds": [name for name, _, _ in timed], "final_round": last, "entries": entries,
            "largest_part_of_tolerance": {check: round(value, 3) for check, value in worst.items()},
            "tolerance": {"setup": f"{SETUP_TOLERANCE_PART} of the bar", "hold_ns": HOLD_TOLERANCE_NS},
            "exit_status": status, "judge_timing_met": passed, "judge_missed": missed, "failures": failures}


def main():
    arguments = sys.argv[1:]
    listed = arguments[:1] == ["--listed"]
    arguments = arguments[1:] if listed else arguments
    if len(arguments) != 1:
        print(__doc__, file=sys.stderr)
        return 2
    build = Path(arguments[0])
    try:
        result = measure(build)
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"agreement: {error}", file=sys.stderr)
        return 1
    (build / "measure" / "agreement.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"agreement of the guard's change from R0 with the judge's (ps), final round {result['final_round']}")
    print(f"{'round':8} {'copy':10} {'view':28} {'setup WNS':>19} {'setup TNS':>19} {'hold WNS':>17} {'hold TNS':>17}")
    for row in result["entries"]:
        cells = [f"{row[f]['guard_ns'] * 1000:+8.2f}/{row[f]['judge_ns'] * 1000:+8.2f}" for f in FIGURES]
        print(f"{row['round']:8} {row['copy']:10} {row['view']:28} {cells[0]:>19} {cells[1]:>19} "
              f"{cells[2]:>17} {cells[3]:>17}")
    print(f"largest difference as a part of its tolerance: setup {result['largest_part_of_tolerance']['setup']}, "
          f"hold {result['largest_part_of_tolerance']['hold']}")
    print(f"tool exit {result['exit_status']}, judge timing rows "
          + ("all met" if result["judge_timing_met"] else "missed: " + ", ".join(result["judge_missed"])))
    for failure in result["failures"]:
        print(f"{'MISS (listed)' if listed else 'FAIL'}  {failure}")
    return 1 if result["failures"] and not listed else 0


if __name__ == "__main__":
    sys.exit(main())
