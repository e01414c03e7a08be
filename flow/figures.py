#!/usr/bin/env python3
"""Sign-off figures and start measurements of a block's R0 and stock start."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_DIR = FLOW_DIR.parent
MEASURE = FLOW_DIR / "measure"
PYTHON = os.environ.get("PYTHON_EXE", "python3")
RCX_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
STAGES = ("r0", "stock")


class Runs:
    def __init__(self, build, cores):
        self.build = build
        self.measure = build / "measure"
        self.measure.mkdir(parents=True, exist_ok=True)
        self.cores = cores
        self.failed = []

    def run(self, name, command, environment=None, judged=False):
        """Run one step with its log under measure/; a step that cannot run is listed, and the others go on.

        A judge (signoff) exits non-zero on a failed check too, so its own report says whether it ran.
        """
        log = self.measure / f"{name}.log"
        print(f"{name}: running, log {log}", flush=True)
        with open(log, "w") as out:
            out.write("$ " + " ".join(map(str, command)) + "\n")
            out.flush()
            status = subprocess.run(list(map(str, command)), stdout=out, stderr=subprocess.STDOUT, cwd=PROJECT_DIR,
                                    env=dict(os.environ, **(environment or {}))).returncode
        if status and not judged:
            self.failed.append(f"{name} (exit {status}, see {log})")
        print(f"{name}: exit {status}", flush=True)
        return status == 0, log.read_text()

    # signoff
    def signoff(self, config, stage, checks, tag):
        out = self.build / "signoff" / f"{stage}-{tag}"
        self.run(f"signoff-{stage}-{tag}", ["signoff", "run", config, "-D", f"stage={stage}", "--only", checks,
                                            "--out", out, "-j", self.cores], judged=True)
        report = out / "report.json"
        if not report.exists():
            self.failed.append(f"signoff {stage} {tag} wrote no report.json")
            return {}
        found = json.loads(report.read_text())
        for name, check in found.get("checks", {}).items():
            if check.get("status") not in ("pass", "fail"):
                self.failed.append(f"signoff {stage} {tag}: {name} is {check.get('status')}")
        return found

    def tns(self, stage):
        views = {}
        for session in sorted((self.build / "signoff" / f"{stage}-layout" / "timing").glob("*/*/sta.tcl")):
            mode, corner = session.parent.parent.name, session.parent.name
            done, text = self.run(f"tns-{stage}-{mode}-{corner}", ["openroad", "-no_init", "-exit", MEASURE / "tns.tcl"],
                                  {"SESSION": str(session)})
            figures = dict(re.findall(r"^(setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", text, re.M))
            if done and len(figures) == 4:
                views[f"{mode}/{corner}"] = {key: float(value) for key, value in figures.items()}
            else:
                self.failed.append(f"tns {stage} {mode} {corner} printed no figures")
        if not views:
            self.failed.append(f"no timing view of {stage} was found under signoff/{stage}-layout/timing")
        return views

    def density(self, stage, top):
        out = self.measure / f"{stage}-density.json"
        done, _ = self.run(f"density-{stage}", [PYTHON, MEASURE / "density.py", self.build / stage / "6_final.gds",
                                                "--top", top, "--json", out])
        return json.loads(out.read_text()) if done else {}

    # R0 alone
    def single_vias(self, stage):
        out = self.measure / f"{stage}-single-vias.json"
        done, _ = self.run(f"single-vias-{stage}", ["openroad", "-python", "-exit", MEASURE / "single_vias.py",
                                                    self.build / stage / "6_final.odb", out])
        return json.loads(out.read_text()) if done else {}

    def antennas(self, stage, top, strict):
        report = self.measure / f"{stage}-check_antennas.rpt"
        self.run(f"check-antennas-{stage}", ["openroad", "-no_init", "-exit", MEASURE / "antennas.tcl"],
                 {"ODB": str(self.build / stage / "6_final.odb"), "REPORT": str(report)})
        decks = ["kit"] + (["strict"] if strict else [])
        with concurrent.futures.ThreadPoolExecutor(len(decks)) as pool:
            list(pool.map(lambda kind: self.run(f"antenna-deck-{stage}-{kind}", [
                MEASURE / "antenna_deck.sh", self.build / stage / "6_final.gds", top,
                self.measure / f"{stage}-antenna-{kind}.lyrdb", kind]), decks))
        found = [f"{kind}={self.measure / f'{stage}-antenna-{kind}.lyrdb'}" for kind in decks
                 if (self.measure / f"{stage}-antenna-{kind}.lyrdb").exists()]
        out = self.measure / f"{stage}-antennas.json"
        done, _ = self.run(f"antenna-nets-{stage}", ["openroad", "-python", "-exit", MEASURE / "antenna_nets.py",
                                                     self.build / stage / "6_final.odb", report,
                                                     *[f"--deck={entry}" for entry in found], "--out", out])
        return json.loads(out.read_text()) if done else {}

    # Stock start alone
    def fill_parasitics(self, stage):
        spefs = []
        for drop in ("0", "1"):
            spef = self.measure / f"{stage}-fill-drop{drop}.spef"
            self.run(f"fill-parasitics-{stage}-drop{drop}", ["openroad", "-no_init", "-exit", MEASURE / "fill_parasitics.tcl"],
                     {"ODB": str(self.build / stage / "6_final.odb"), "DROP_FILL": drop, "SPEF": str(spef),
                      "TECH_LEF": str(self.build / "platform" / "lef" / "sg13g2_tech.lef"), "RCX_RULES": str(RCX_RULES)})
            spefs.append(spef)
        done, text = self.run(f"fill-parasitics-{stage}-compare", [PYTHON, MEASURE / "compare_spef.py", *spefs])
        return text.split("\n", 1)[1] if done else ""


def summary(report):
    """Verdict and items of each check that a signoff run judged."""
    return {name: {"status": check.get("status"),
                   "failing": [f"{item['name']}: {item.get('text', '')}" for item in check.get("items", [])
                               if item.get("status") not in ("pass", None)]}
            for name, check in report.get("checks", {}).items()}


# Measuring scripts that the figures run
SCRIPTS = ("antenna_deck.sh", "antenna_nets.py", "antennas.tcl", "compare_spef.py", "density.py",
           "fill_parasitics.tcl", "single_vias.py", "tns.tcl")


def config_files(config):
    """A signoff configuration, the files it includes and the design file it names."""
    found, pending = [], [PROJECT_DIR / config]
    while pending:
        path = pending.pop()
        found.append(path)
        for name in re.findall(r'^\s*(?:include|design)\s*=\s*"([^"]+)"', path.read_text(), re.M):
            pending.append(PROJECT_DIR / name)
    return found


def inputs_stamp(build, stage, config):
    """Digest of what a stage's figures rest on: the stage runner's stamp of the layout, the
    measuring scripts, signoff's configurations and version, and the kit's decks. None for a
    stage that the runner did not build (the finished block, say), whose figures always rerun."""
    record = build / "stamps" / f"{stage}.json"
    if not record.is_file():
        return None
    into = hashlib.sha256(json.loads(record.read_text())["stamp"].encode())
    decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
    files = [Path(__file__).resolve(), *(MEASURE / name for name in SCRIPTS), *config_files(config)]
    files += sorted(path for path in decks.rglob("*") if path.is_file() and path.suffix != ".pyc")
    for path in files:
        into.update(str(path).encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
    if version.returncode:
        raise SystemExit("figures: signoff --version failed, so no stamp can be made")
    into.update(version.stdout.encode())
    return into.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="folder under build/")
    parser.add_argument("config", help="signoff configuration with a [vars] entry 'stage'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--skip", default="", help="comma-separated: layout, drc, tns, density, vias, antennas, fill")
    parser.add_argument("--strict", action="store_true", help="run the stricter antenna deck too")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--again", action="store_true", help="rerun stages whose figures are up to date")
    arguments = parser.parse_args()

    runs = Runs(PROJECT_DIR / "build" / arguments.block, arguments.cores)
    skip = set(filter(None, arguments.skip.split(",")))
    stages = arguments.stages.split(",")

    stamps = {stage: inputs_stamp(runs.build, stage, arguments.config) for stage in stages}

    def one(stage):
        """The steps of one stage, side by side: each writes its own keys."""
        found = {}

        def layout():
            report = runs.signoff(arguments.config, stage, "timing,placement,routing,antenna", "layout")
            found["signoff_layout"] = {"figures": report.get("figures", {}), "checks": summary(report)}
            if "tns" not in skip:
                found["tns"] = runs.tns(stage)

        def drc():
            found["signoff_drc"] = {"checks": summary(runs.signoff(arguments.config, stage, "drc", "drc"))}

        steps = {
            "layout": layout,
            "drc": drc,
            "density": lambda: found.update(density=runs.density(stage, arguments.top)),
            "vias": lambda: found.update(single_vias=runs.single_vias(stage)),
        }
        if "layout" in skip and "tns" not in skip:
            steps["tns"] = lambda: found.update(tns=runs.tns(stage))
        if stage in ("r0", "fin"):
            steps["antennas"] = lambda: found.update(antennas=runs.antennas(stage, arguments.top, arguments.strict))
        if stage == "stock":
            steps["fill"] = lambda: found.update(fill_parasitics=runs.fill_parasitics(stage))
        names = [name for name in steps if name not in skip]
        path = runs.build / f"figures-{stage}.json"
        earlier = json.loads(path.read_text()) if path.exists() else {}
        if (not arguments.again and stamps[stage] and earlier.get("stamp") == stamps[stage]
                and not earlier.get("failed") and set(names) <= set(earlier.get("steps", ()))):
            print(f"{stage}: figures up to date (stamp {stamps[stage][:12]}), not rerun", flush=True)
            return {}
        with concurrent.futures.ThreadPoolExecutor(max(len(names), 1)) as pool:
            for done in [pool.submit(steps[name]) for name in names]:
                done.result()
        found["steps"] = sorted(set(names) | (set(earlier.get("steps", ())) if earlier.get("stamp") == stamps[stage] else set()))
        if stamps[stage]:
            found["stamp"] = stamps[stage]
        return found

    with concurrent.futures.ThreadPoolExecutor(len(stages)) as pool:
        results = dict(zip(stages, pool.map(one, stages)))
    # Figures of steps that this run skipped stay as an earlier run left them.
    for stage, found in results.items():
        path = runs.build / f"figures-{stage}.json"
        earlier = json.loads(path.read_text()) if path.exists() else {}
        path.write_text(json.dumps(earlier | found | {"failed": [entry for entry in runs.failed if stage in entry]},
                                   indent=1, sort_keys=True) + "\n")
        print(f"figures in {path}")
    for failure in runs.failed:
        print(f"could not run: {failure}", file=sys.stderr)
    return 1 if runs.failed else 0


if __name__ == "__main__":
    sys.exit(main())
