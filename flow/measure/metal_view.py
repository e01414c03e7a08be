#!/usr/bin/env python3
"""Setup and hold of routed stages with all their metal, in signoff's own sessions.

usage: metal_view.py BUILD_FOLDER SETTINGS.toml STAGE [STAGE ...]
writes BUILD_FOLDER/measure/STAGE-all-metal.json: {"MODE/CORNER": {setup_wns, ...}}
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
FLOATING = 0.001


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


def floating(spef):
    """Ground capacitance on nodes that no resistor path joins to a pin of their net, and the total."""
    lost = total = 0.0
    nodes = 0

    def close(pins, caps, links):
        nonlocal lost, nodes
        reached, todo = set(pins), list(pins)
        while todo:
            for other in links.get(todo.pop(), ()):
                if other not in reached:
                    reached.add(other)
                    todo.append(other)
        for node, value in caps:
            if node not in reached:
                lost += value
                nodes += 1

    section = None
    pins, caps, links = [], [], {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    pins, caps, links = [], [], {}
                elif word == "*END":
                    close(pins, caps, links)
                if word in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                    section = word
                    continue
            parts = line.split()
            if section == "*CONN" and parts and parts[0] in ("*I", "*P"):
                pins.append(parts[1])
            elif section == "*CAP" and len(parts) == 3:
                caps.append((parts[1], float(parts[2])))
                total += float(parts[2])
            elif section == "*RES" and len(parts) >= 4:
                links.setdefault(parts[1], []).append(parts[2])
                links.setdefault(parts[2], []).append(parts[1])
    return lost, total, nodes


def without_date(path):
    return re.sub(r"^\*DATE .*$", "", Path(path).read_text(), count=1, flags=re.M)


def wiring(build, stage, layout, work, bare):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    command = [python, str(MEASURE / "fill_to_wiring.py")] + (["--bare"] if bare else []) + \
        [str(build / stage), str(layout), str(work)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    work.mkdir(parents=True, exist_ok=True)
    (work / "fill-to-wiring.out").write_text(done.stdout + done.stderr)
    if done.returncode:
        raise Failed(f"{stage}: fill_to_wiring{' --bare' if bare else ''} failed: {done.stderr.strip()}")
    return done.stdout


def measure(build, stage, jobs):
    layout, sessions = inputs(build, stage)
    work = build / "measure" / f"{stage}-all-metal"
    work.mkdir(parents=True, exist_ok=True)

    # All-metal parasitics, and the same extraction with nothing added, in the klayout Python
    with concurrent.futures.ThreadPoolExecutor(min(2, jobs)) as pool:
        full = pool.submit(wiring, build, stage, layout, work, False)
        bare = pool.submit(wiring, build, stage, layout, work / "bare", True)
        printed = full.result()
        bare.result()
    fill = re.search(r"^fill as grounded wiring: (\d+) shapes", printed, re.M)
    vias = re.search(r"^via metal as net wiring: (\d+) islands", printed, re.M)
    if not fill or not vias:
        raise Failed(f"{stage}: fill_to_wiring printed no fill or via metal count, see {work}")
    for line in printed.splitlines():
        if line.startswith(("fill ", "via metal ")):
            print(f"all metal {stage}: {line}")

    # With nothing added the extraction must be signoff's own, which ties the method to signoff's plain figures.
    spefs = {}
    for name, session in sessions.items():
        signoff_spef = Path(session_values(session)["spef"][0])
        spefs[name] = work / signoff_spef.name
        plain = work / "bare" / signoff_spef.name
        if not spefs[name].is_file() or not plain.is_file():
            raise Failed(f"{stage}: no all-metal or bare SPEF for {name}")
        if without_date(plain) != without_date(signoff_spef):
            raise Failed(f"{stage}: the bare extraction {plain} differs from signoff's {signoff_spef}")

    # Metal that extraction leaves off its net's resistor tree never reaches the timer, so
    # more than a trace of it fails the view.
    spef = spefs[sorted(spefs)[0]]
    lost, total, nodes = floating(spef)
    print(f"all metal {stage}: {nodes} nodes off their net's tree, {lost:.6g} of {total:.6g} ground capacitance")
    if not total or lost > FLOATING * total:
        raise Failed(f"{stage}: {lost:.6g} of {total:.6g} ground capacitance in {spef} is on no net's tree")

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
            raise Failed(f"{stage} {name}: {len(warned)} warnings on the all-metal SPEF, first: {warned[0]}")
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
            out = build / "measure" / f"{stage}-all-metal.json"
            out.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
            print(f"all metal {stage}: {len(figures)} views in {out}")
    except (Failed, OSError, subprocess.TimeoutExpired) as error:
        print(f"metal_view: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
