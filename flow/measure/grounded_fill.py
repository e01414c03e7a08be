#!/usr/bin/env python3
"""Setup and hold of a stage with its fill as grounded metal, in signoff's own timing sessions.

OpenRCX, which signoff extracts with, does not read fill shapes, so signoff's timing never sees
fill coupling. This extracts the stage's database at the slow and fast corner with every fill
shape turned into grounded wiring (the kit's OpenRCX rules, signoff's spread of 1.12 and 0.88,
the tool's extraction script), then runs each of signoff's slow and fast timing sessions of that
stage (build/BLOCK/signoff/STAGE-layout/timing/MODE/CORNER/sta.tcl) on those parasitics through
flow/measure/tns.tcl. A stage without fill (R0) gives the same method's plain figures, so the two
can be compared.

usage: grounded_fill.py BUILD_FOLDER SETTINGS.toml STAGE [STAGE ...]
writes BUILD_FOLDER/measure/STAGE-grounded-fill.json: {"MODE/CORNER": {setup_wns, ...}}
"""

import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MEASURE = Path(__file__).resolve().parent
sys.path.insert(0, str(MEASURE.parents[1]))

from alruba_fin import config, timing  # noqa: E402

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


class Failed(Exception):
    pass


def corner_of(name, corners):
    """The settings' corner for one of signoff's corner names (slow_..., fast_...); None for others."""
    for corner in corners:
        if name.startswith(corner.role + "_"):
            return corner
    return None


def inputs(build, stage):
    """The stage's database and signoff's timing sessions of it."""
    database = build / stage / "6_final.odb"
    sessions = sorted((build / "signoff" / f"{stage}-layout" / "timing").glob("*/*/sta.tcl"))
    if not database.is_file():
        raise Failed(f"{database} is missing")
    if not sessions:
        raise Failed(f"no signoff timing session under {build / 'signoff' / (stage + '-layout')}")
    return database, sessions


def measure(build, settings, stage):
    database, sessions = inputs(build, stage)
    corners = timing.corners_of(settings)
    cut_ohms = timing.cut_resistances(settings.tech_lef)
    work = build / "measure" / f"{stage}-grounded-fill"
    work.mkdir(parents=True, exist_ok=True)
    wanted = {session: corner_of(session.parent.name, corners) for session in sessions}
    used = {corner.name: corner for corner in wanted.values() if corner is not None}
    if {corner.role for corner in used.values()} != {"slow", "fast"}:
        raise Failed(f"{stage}: signoff's sessions give no slow and fast corner")

    def extract(corner):
        spef = work / f"{corner.name}.spef"
        timing.extract(database, corner, spef, work, cut_ohms, fill="grounded", timeout=3600)
        return corner.name, spef

    with concurrent.futures.ThreadPoolExecutor(len(used)) as pool:
        spefs = dict(pool.map(extract, used.values()))

    def view(session):
        corner = wanted[session]
        name = f"{session.parent.parent.name}/{session.parent.name}"
        done = subprocess.run(["openroad", "-no_init", "-exit", str(MEASURE / "tns.tcl")],
                              env=dict(os.environ, SESSION=str(session), SPEF=str(spefs[corner.name])),
                              capture_output=True, text=True, timeout=3600)
        (work / f"tns-{name.replace('/', '-')}.log").write_text(done.stdout + done.stderr)
        found = dict(re.findall(r"^(setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", done.stdout, re.M))
        if done.returncode or len(found) != len(FIGURES):
            raise Failed(f"{stage} {name}: tns.tcl printed no figures (exit {done.returncode}), see {work}")
        return name, {key: float(value) for key, value in found.items()}

    chosen = [session for session, corner in wanted.items() if corner is not None]
    with concurrent.futures.ThreadPoolExecutor(min(len(chosen), 4)) as pool:
        return dict(pool.map(view, chosen))


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    build, settings_path, stages = Path(sys.argv[1]).resolve(), Path(sys.argv[2]), sys.argv[3:]
    try:
        for stage in stages:
            inputs(build, stage)
        settings = config.load_settings(settings_path, check_output=False)
        for stage in stages:
            figures = measure(build, settings, stage)
            out = build / "measure" / f"{stage}-grounded-fill.json"
            out.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
            print(f"grounded fill {stage}: {len(figures)} views in {out}")
    except (Failed, timing.StepError, config.InputError, OSError, subprocess.TimeoutExpired) as error:
        print(f"grounded_fill: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
