#!/usr/bin/env python3
"""Staged stock flow for a test block: each stage reruns only when the content of its inputs changed."""

import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RUNNER = Path(__file__).resolve()
FLOW_DIR = RUNNER.parent
PROJECT_DIR = FLOW_DIR.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

BLOCKS = {
    "imgpipe-full": {"config": "flow/imgpipe/config.mk", "cores": 8, "variant_cores": 4},
    "imgpipe-reduced": {"config": "flow/imgpipe_reduced/config.mk", "cores": None, "variant_cores": None},
}

# Repository files read by each stage, besides the block's config and flow/ihp/kit.mk
STAGE_FILES = {
    "platform": ["flow/platform.sh"],
    "synth": ["flow/ihp/synth.mk"],
    "floorplan": ["flow/ihp/floorplan.mk", "flow/ihp/make_tracks.tcl", "flow/ihp/fastroute.tcl",
                  "flow/ihp/pdn.tcl", "flow/ihp/macro_place.tcl"],
    "place": ["flow/ihp/place.mk"],
    "cts": ["flow/ihp/cts.mk", "flow/ihp/post_cts.tcl"],
    "route": ["flow/ihp/route.mk", "flow/ihp/finish.mk", "flow/ihp/pre_global_route.tcl", "flow/extract.tcl"],
}
TRUNK = ["platform", "synth", "floorplan", "place", "cts"]
VARIANTS = ["r0", "stock"]
TOOLS = ["openroad", "yosys", "klayout"]


class StageError(Exception):
    pass


def digest_files(paths, into):
    for path in paths:
        path = Path(path)
        into.update(str(path).encode() + b"\0")
        if not path.is_file():
            raise StageError(f"input {path} is missing")
        into.update(hashlib.sha256(path.read_bytes()).digest())


def netlist_digest(path):
    """Digest of a synthesized netlist without its source-location attributes, which name the
    checkout's path and the lines of the sources but are not part of the design."""
    text = Path(path).read_text()
    text = re.sub(r'^\s*\(\* src = "[^"]*" \*\)\n', "", text, flags=re.M)
    text = re.sub(r' ?\(\* src = "[^"]*" \*\)', "", text)
    return hashlib.sha256(text.encode()).hexdigest()


def tree_files(folder, pattern="*"):
    # Byte code that a run may leave beside a script is no input.
    return sorted(path for path in Path(folder).rglob(pattern)
                  if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc")


class Block:
    def __init__(self, name, config, build, cores, variant_cores):
        self.name = name
        self.config = (PROJECT_DIR / config).resolve()
        self.build = build.resolve()
        self.cores = cores or os.cpu_count()
        self.variant_cores = variant_cores or self.cores
        self.stamps = self.build / "stamps"
        self.logs = self.build / "stage-logs"
        self._tools = None
        self._variables = None

    # Make in the flow's folder
    def make(self, targets, log, variant="base", cores=None, extra=()):
        command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
                   f"DESIGN_CONFIG={self.config}", f"WORK_HOME={self.build}",
                   f"FLOW_VARIANT={variant}", f"NUM_CORES={cores or self.cores}", *extra, *targets]
        with open(log, "a") as out:
            out.write("$ " + " ".join(command) + "\n")
            out.flush()
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        if status:
            raise StageError(f"{' '.join(targets)} failed for {variant}; see {log}")

    def variables(self, *names):
        if self._variables is None:
            wanted = ["VERILOG_FILES", "SDC_FILE", "DESIGN_NAME", "DESIGN_NICKNAME", "PLATFORM"]
            command = ["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={self.config}",
                       f"WORK_HOME={self.build}", *[f"print-{name}" for name in wanted]]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode:
                raise StageError(f"cannot read the config {self.config}:\n{result.stderr}")
            self._variables = dict(re.findall(r"^(\w+): ?(.*)$", result.stdout, re.M))
            missing = [name for name in wanted if not self._variables.get(name)]
            if missing:
                raise StageError(f"the config sets no {', '.join(missing)}")
        return [self._variables[name] for name in names]

    def tools_digest(self):
        if self._tools is None:
            into = hashlib.sha256()
            for tool in TOOLS:
                path = shutil.which(tool)
                if path is None:
                    raise StageError(f"{tool} is not installed")
                into.update(hashlib.sha256(Path(path).resolve().read_bytes()).digest())
            digest_files([FLOW_HOME / "Makefile", *tree_files(FLOW_HOME / "scripts"),
                          *sorted((FLOW_HOME / "util").glob("*.py"))], into)
            self._tools = into.hexdigest()
        return self._tools

    # Stamps
    def stamp(self, stage, previous):
        into = hashlib.sha256((previous or "").encode())
        into.update(self.tools_digest().encode())
        # the runner itself: a changed stage runner rebuilds every stage
        digest_files([RUNNER, self.config, FLOW_DIR / "ihp" / "kit.mk"], into)
        digest_files([PROJECT_DIR / path for path in STAGE_FILES["route" if stage in VARIANTS else stage]], into)
        if stage == "platform":
            digest_files(tree_files(FLOW_HOME / "platforms" / "ihp-sg13g2"), into)
            digest_files(tree_files(PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram", "RM_IHPSG13_1P_*"), into)
        if stage == "synth":
            sdc, = self.variables("SDC_FILE")
            digest_files(sdc.split(), into)
            recipe = into.hexdigest()
            verilog, = self.variables("VERILOG_FILES")
            digest_files(verilog.split(), into)
            return f"{recipe}:{into.hexdigest()}"
        if stage in VARIANTS:
            into.update(stage.encode())
        return into.hexdigest()

    def passed_on(self, stage, stamp):
        """What a stage hands to the stamp of the next one. Synthesis hands on its recipe and the
        content of its netlist, so that a change of the sources which leaves the netlist as it was
        (a file of another block's top, say) rebuilds nothing after it. None while the netlist is
        missing."""
        if stage != "synth":
            return stamp
        recipe = stamp.split(":")[0]
        results = self.results("base")
        netlist, sdc = results / "1_2_yosys.v", results / "1_synth.sdc"
        if not (netlist.is_file() and sdc.is_file()):
            return None
        into = hashlib.sha256(recipe.encode())
        into.update(netlist_digest(netlist).encode())
        into.update(hashlib.sha256(sdc.read_bytes()).digest())
        return into.hexdigest()

    def recorded(self, stage):
        path = self.stamps / f"{stage}.json"
        return json.loads(path.read_text()) if path.exists() else {}

    def record(self, stage, stamp, seconds):
        self.stamps.mkdir(parents=True, exist_ok=True)
        entry = {"stamp": stamp, "seconds": round(seconds, 1), "finished": time.strftime("%Y-%m-%d %H:%M:%S")}
        (self.stamps / f"{stage}.json").write_text(json.dumps(entry, indent=1) + "\n")

    def forget(self, stage):
        (self.stamps / f"{stage}.json").unlink(missing_ok=True)

    # Paths
    def results(self, variant):
        nickname, platform = self.variables("DESIGN_NICKNAME", "PLATFORM")
        return self.build / "results" / platform / nickname / variant

    def run_stage(self, stage, log):
        if stage == "platform":
            command = [str(FLOW_DIR / "platform.sh"), str(self.build / "platform")]
            with open(log, "a") as out:
                if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode:
                    raise StageError(f"platform copy failed; see {log}")
        elif stage == "synth":
            results = self.results("base")
            for old in [*results.glob("1_*"), *results.glob("mem*.json"), results / "clock_period.txt"]:
                old.unlink(missing_ok=True)
            self.make(["synth"], log)
        elif stage in ("floorplan", "place", "cts"):
            self.make([f"do-{stage}"], log)
        else:
            self.route(stage, log)

    # Routing variant from the shared clock tree
    def route(self, variant, log):
        base, results = self.results("base"), self.results(variant)
        shutil.rmtree(results, ignore_errors=True)
        for folder in ("logs", "reports", "objects"):
            shutil.rmtree(self.build / folder / self.results(variant).relative_to(self.build / "results"),
                          ignore_errors=True)
        results.mkdir(parents=True)
        for name in ("1_2_yosys.v", "1_synth.sdc", "4_cts.odb", "4_cts.sdc"):
            shutil.copy2(base / name, results / name)
        cores = self.variant_cores
        self.make(["do-route"], log, variant, cores)
        self.make(["do-finish"], log, variant, cores)
        self.make(["do-gds"], log, variant, cores)
        self.export(variant, log)

    def export(self, variant, log):
        results, target = self.results(variant), self.build / variant
        shutil.rmtree(target, ignore_errors=True)
        target.mkdir(parents=True)
        for name in ("6_final.odb", "6_final.def", "6_final.gds", "6_final.sdc", "6_final.v"):
            shutil.copy2(results / name, target / name)
        shutil.copy2(results / "1_2_yosys.v", target / "1_synth.v")
        extract(target / "6_final.odb", self.build / "platform" / "lef" / "sg13g2_tech.lef", target, log)


def extract(odb, tech_lef, target, log):
    """SPEF at both corners, made the way signoff makes its own: the kit's nominal rules, capacitance scaled by the spread of its other rule sets."""
    raw = target / "nominal.spef"
    environment = dict(os.environ, ODB=str(odb), TECH_LEF=str(tech_lef), SPEF=str(raw),
                       RCX_RULES=str(PDK_ROOT / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"))
    with open(log, "a") as out:
        status = subprocess.run(["openroad", "-no_init", "-exit", str(FLOW_DIR / "extract.tcl")],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = raw.read_text() if raw.exists() else ""
    if status or "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        raise StageError(f"extraction of {odb} failed; see {log}")

    # A flat netlist can hold a slash inside a name, which the reader would take for a hierarchy.
    if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
        text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
    for corner, scale in (("slow", 1.12), ("fast", 0.88)):
        (target / f"{corner}.spef").write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    raw.unlink()


def outputs_present(block, stage):
    if stage == "platform":
        return (block.build / "platform" / "config.mk").exists()
    if stage in VARIANTS:
        return all((block.build / stage / name).exists() for name in ("6_final.odb", "slow.spef", "fast.spef"))
    final = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb", "cts": "4_cts.odb"}
    return (block.results("base") / final[stage]).exists()


def run_trunk(block, wanted, force):
    previous, stale = None, None
    for stage in TRUNK:
        stamp = block.stamp(stage, previous)
        current = block.recorded(stage).get("stamp") == stamp and outputs_present(block, stage)
        if stage not in wanted:
            stale = stale or (None if current else stage)
        elif stale:
            raise StageError(f"{stage} needs {stale}, which is out of date")
        elif current and not force:
            print(f"{block.name} {stage}: up to date", flush=True)
        else:
            run_one(block, stage, stamp)
        previous = block.passed_on(stage, stamp)
    return previous


def run_one(block, stage, stamp):
    block.logs.mkdir(parents=True, exist_ok=True)
    log = block.logs / f"{stage}.log"
    log.write_text("")
    block.forget(stage)
    print(f"{block.name} {stage}: running, log {log}", flush=True)
    start = time.time()
    block.run_stage(stage, log)
    block.record(stage, stamp, time.time() - start)
    print(f"{block.name} {stage}: done in {time.time() - start:.0f} s", flush=True)


def run_variants(block, cts_stamp, wanted, force, parallel):
    pending = []
    for variant in VARIANTS:
        if variant not in wanted:
            continue
        stamp = block.stamp(variant, cts_stamp)
        if not force and block.recorded(variant).get("stamp") == stamp and outputs_present(block, variant):
            print(f"{block.name} {variant}: up to date", flush=True)
            continue
        pending.append((variant, stamp))
    if not pending:
        return
    if block.recorded("cts").get("stamp") != cts_stamp:
        raise StageError("the clock tree database is out of date: run the cts stage first")
    if not parallel or len(pending) == 1:
        for variant, stamp in pending:
            run_one(block, variant, stamp)
        return

    # Both variants side by side, each in a child process of its own
    children = []
    for variant, _ in pending:
        command = [sys.executable, __file__, "--config", str(block.config), "--build", str(block.build),
                   "--name", block.name, "--cores", str(block.cores), "--variant-cores", str(block.variant_cores),
                   "--stages", variant, "--serial"] + (["--force"] if force else [])
        children.append((variant, subprocess.Popen(command)))
    failed = [variant for variant, child in children if child.wait()]
    if failed:
        raise StageError(f"routing failed for {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", nargs="?", choices=sorted(BLOCKS))
    parser.add_argument("--stages", default=",".join(TRUNK + VARIANTS),
                        help="comma-separated subset of " + ",".join(TRUNK + VARIANTS))
    parser.add_argument("--force", action="store_true", help="rerun the chosen stages whatever their stamps")
    parser.add_argument("--serial", action="store_true", help="route the two variants one after the other")
    parser.add_argument("--config", help="another block's config.mk")
    parser.add_argument("--build", help="its build folder")
    parser.add_argument("--name")
    parser.add_argument("--cores", type=int)
    parser.add_argument("--variant-cores", type=int)
    arguments = parser.parse_args()

    if arguments.block:
        settings = BLOCKS[arguments.block]
        config, build, name = settings["config"], PROJECT_DIR / "build" / arguments.block, arguments.block
        cores, variant_cores = settings["cores"], settings["variant_cores"]
    elif arguments.config and arguments.build:
        config, build, name = arguments.config, Path(arguments.build), arguments.name or Path(arguments.build).name
        cores, variant_cores = None, None
    else:
        parser.error("name a block, or give --config and --build")
    block = Block(name, config, Path(build), arguments.cores or cores, arguments.variant_cores or variant_cores)

    wanted = arguments.stages.split(",")
    unknown = [stage for stage in wanted if stage not in TRUNK + VARIANTS]
    if unknown:
        parser.error(f"unknown stage {unknown[0]}")
    # One runner a block: a second one would copy the platform under a running flow.
    if not os.environ.get("STAGE_RUNNER_LOCKED"):
        block.build.mkdir(parents=True, exist_ok=True)
        lock = open(block.build / ".stage.lock", "w")
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"{block.name}: another runner is working in {block.build}", file=sys.stderr)
            return 1
        os.environ["STAGE_RUNNER_LOCKED"] = "1"
    try:
        if "platform" not in wanted and not outputs_present(block, "platform"):
            raise StageError(f"{block.build}/platform is missing: run the platform stage first")
        cts_stamp = run_trunk(block, wanted, arguments.force)
        run_variants(block, cts_stamp, wanted, arguments.force, not arguments.serial)
    except StageError as error:
        print(f"{block.name}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
