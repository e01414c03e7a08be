#!/usr/bin/env python3
"""Core period sweep of a test block: R0 routed at each period side by side, then timed by signoff."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_DIR = FLOW_DIR.parent

BLOCKS = {
    "entropy-full": {"config": "flow/entropy/config.mk", "signoff": "signoff/entropy.toml"},
    "entropy-reduced": {"config": "flow/entropy_reduced/config.mk", "signoff": "signoff/entropy_reduced.toml"},
}
STAGES = "platform,synth,floorplan,place,cts,r0"


def period_config(block, period, folder):
    # The block's own config with only the core period replaced
    folder.mkdir(parents=True, exist_ok=True)
    config = folder / "config.mk"
    config.write_text(f"include {PROJECT_DIR / BLOCKS[block]['config']}\n"
                      f"export CORE_PERIOD_NS = {period}\n")
    return config


def build(block, period, folder, cores):
    config = period_config(block, period, folder)
    log = folder / "sweep.log"
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run([sys.executable, str(FLOW_DIR / "stage.py"), "--config", str(config),
                                 "--build", str(folder), "--name", f"{block}-{period}", "--cores", str(cores),
                                 "--variant-cores", str(cores), "--stages", STAGES],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def judge(block, period, folder):
    out = folder / "signoff"
    relative = folder.resolve().relative_to((PROJECT_DIR / "build").resolve())
    command = ["signoff", "run", BLOCKS[block]["signoff"], "-D", f"build=build/{relative}", "-D", "stage=r0",
               "-D", f"core_period={period}", "--only", "slack,corners,parasitics,placement,routing",
               "--out", str(out)]
    with open(folder / "signoff.log", "w") as log:
        subprocess.run(command, cwd=PROJECT_DIR, stdout=log, stderr=subprocess.STDOUT)
    report = out / "report.json"
    if not report.exists():
        raise RuntimeError(f"signoff wrote no report for {period} ns; see {folder / 'signoff.log'}")
    return json.loads(report.read_text())


def flow_figures(folder):
    """The flow's own worst setup slack after the tree, and the detailed router's violation count."""
    logs = list(folder.glob("logs/*/*/base/4_1_cts.log"))
    route_logs = list(folder.glob("logs/*/*/r0/5_2_route.log"))
    figures = {}
    if logs:
        slacks = re.findall(r"^worst slack max (\S+)", logs[0].read_text(), re.M)
        figures["flow_setup_slack_ns"] = float(slacks[-1]) if slacks else None
    if route_logs:
        counts = re.findall(r"Number of violations = (\d+)", route_logs[0].read_text())
        figures["route_violations"] = int(counts[-1]) if counts else None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", choices=sorted(BLOCKS))
    parser.add_argument("--periods", required=True, help="comma-separated core periods in ns")
    parser.add_argument("--build", default=None, help="sweep folder under build/")
    parser.add_argument("--cores", type=int, default=3, help="cores of each period's flow")
    parser.add_argument("--jobs", type=int, default=0, help="periods routed at once (all of them by default)")
    arguments = parser.parse_args()

    periods = arguments.periods.split(",")
    root = Path(arguments.build or PROJECT_DIR / "build" / f"sweep-{arguments.block}")

    def one(period):
        folder = root / period
        status, seconds = build(arguments.block, period, folder, arguments.cores)
        entry = {"period_ns": float(period), "flow_status": status, "flow_seconds": round(seconds)}
        entry.update(flow_figures(folder))
        if status == 0:
            report = judge(arguments.block, period, folder)
            entry["figures"] = report.get("figures", {})
            entry["checks"] = {name: check.get("status") for name, check in report.get("checks", {}).items()}
        (folder / "sweep.json").write_text(json.dumps(entry, indent=1) + "\n")
        print(json.dumps({key: entry.get(key) for key in ("period_ns", "flow_status", "flow_setup_slack_ns",
                                                            "route_violations")}), flush=True)
        return entry

    with ThreadPoolExecutor(arguments.jobs or len(periods)) as pool:
        entries = list(pool.map(one, periods))
    (root / "sweep.json").write_text(json.dumps(entries, indent=1) + "\n")
    return 0 if all(entry["flow_status"] == 0 for entry in entries) else 1


if __name__ == "__main__":
    sys.exit(main())
