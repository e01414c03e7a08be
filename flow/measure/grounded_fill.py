#!/usr/bin/env python3
"""Setup and hold of finished stages with their GDS's metal fill as grounded wiring, in signoff's own sessions.

usage: grounded_fill.py BUILD_FOLDER SETTINGS.toml STAGE [STAGE ...]
writes BUILD_FOLDER/measure/STAGE-grounded-fill.json: {"MODE/CORNER": {setup_wns, ...}}
"""

import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

MEASURE = Path(__file__).resolve().parent
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
ROLES = ("slow", "fast")


class Failed(Exception):
    pass


def session_values(session):
    """The files and variables that one of signoff's timing sessions loads."""
    text = Path(session).read_text()
    values = {}
    for key in ("odb", "libs", "spef", "sdc", "vars"):
        found = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not found:
            raise Failed(f"{session} sets no ::so::{key}")
        values[key] = re.findall(r'"([^"]*)"', found.group(1))
    for path in values["odb"] + values["libs"] + values["spef"] + values["sdc"]:
        if not Path(path).is_file():
            raise Failed(f"{session} loads {path}, which is missing")
    values["vars"] = dict(zip(values["vars"][::2], values["vars"][1::2]))
    return values


def inputs(build, stage):
    """The stage's database and GDS, and signoff's slow and fast timing sessions of it."""
    for name in ("6_final.odb", "6_final.gds"):
        if not (build / stage / name).is_file():
            raise Failed(f"{build / stage / name} is missing")
    layout = build / "signoff" / f"{stage}-layout"
    sessions = {}
    for session in sorted((layout / "timing").glob("*/*/sta.tcl")):
        role = session_values(session)["vars"].get("SIGNOFF_ROLE")
        if role in ROLES:
            sessions[f"{session.parent.parent.name}/{session.parent.name}"] = session
    if not sessions:
        raise Failed(f"no signoff timing session under {layout}")
    roles = {session_values(session)["vars"]["SIGNOFF_ROLE"] for session in sessions.values()}
    if roles != set(ROLES):
        raise Failed(f"{stage}: signoff's sessions give no slow and fast corner")
    return layout, sessions


def spef_warnings(log, spef):
    """The timer's warnings on a SPEF, such as a net that the session's database does not hold."""
    return [line for line in log.splitlines() if line.startswith("[WARNING") and str(spef) in line]


def without_date(path):
    return re.sub(r"^\*DATE .*$", "", Path(path).read_text(), count=1, flags=re.M)


def measure(build, stage, jobs):
    layout, sessions = inputs(build, stage)
    work = build / "measure" / f"{stage}-grounded-fill"
    work.mkdir(parents=True, exist_ok=True)

    # Grounded-fill parasitics, in the klayout Python
    python = os.environ.get("PYTHON_EXE") or sys.executable
    done = subprocess.run([python, str(MEASURE / "fill_to_wiring.py"), str(build / stage), str(layout), str(work)],
                          capture_output=True, text=True, timeout=7200)
    (work / "fill-to-wiring.out").write_text(done.stdout + done.stderr)
    if done.returncode:
        raise Failed(f"{stage}: fill_to_wiring failed: {done.stderr.strip()}")
    fill = re.search(r"^fill as grounded wiring: (\d+) shapes", done.stdout, re.M)
    if not fill:
        raise Failed(f"{stage}: fill_to_wiring printed no fill count, see {work}")
    for line in done.stdout.splitlines():
        if line.startswith("fill "):
            print(f"grounded fill {stage}: {line}")

    # With no fill the extraction must be signoff's own, which ties the method to signoff's plain figures.
    spefs = {}
    for name, session in sessions.items():
        signoff_spef = Path(session_values(session)["spef"][0])
        spefs[name] = work / signoff_spef.name
        if not spefs[name].is_file():
            raise Failed(f"{stage}: no grounded-fill SPEF for {name}")
        if int(fill.group(1)) == 0 and without_date(spefs[name]) != without_date(signoff_spef):
            raise Failed(f"{stage} has no fill, yet its extraction differs from signoff's {signoff_spef}")

    def view(name):
        done = subprocess.run(["openroad", "-no_init", "-exit", str(MEASURE / "tns.tcl")],
                              env=dict(os.environ, SESSION=str(sessions[name]), SPEF=str(spefs[name])),
                              capture_output=True, text=True, timeout=3600)
        log = done.stdout + done.stderr
        (work / f"tns-{name.replace('/', '-')}.log").write_text(log)
        found = dict(re.findall(r"^(setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", done.stdout, re.M))
        if done.returncode or len(found) != len(FIGURES):
            raise Failed(f"{stage} {name}: tns.tcl printed no figures (exit {done.returncode}), see {work}")
        # A net the SPEF names and the database lacks keeps no parasitics, and the timer only warns.
        warned = spef_warnings(log, spefs[name])
        if warned:
            raise Failed(f"{stage} {name}: {len(warned)} warnings on the grounded-fill SPEF, first: {warned[0]}")
        return name, {key: float(value) for key, value in found.items()}

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        return dict(pool.map(view, sorted(sessions)))


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    build, settings, stages = Path(sys.argv[1]).resolve(), Path(sys.argv[2]), sys.argv[3:]
    jobs = max(1, int(os.environ.get("JUDGE_CORES", "2")))
    try:
        # The settings are only checked to be readable. Signoff's sessions give every file the judge uses.
        try:
            tomllib.loads(settings.read_text())
        except tomllib.TOMLDecodeError as error:
            raise Failed(f"{settings} is no TOML file: {error}") from None
        for stage in stages:
            inputs(build, stage)
        for stage in stages:
            figures = measure(build, stage, jobs)
            out = build / "measure" / f"{stage}-grounded-fill.json"
            out.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
            print(f"grounded fill {stage}: {len(figures)} views in {out}")
    except (Failed, OSError, subprocess.TimeoutExpired) as error:
        print(f"grounded_fill: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
