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
    "imgpipe-drop": {"config": "flow/imgpipe_drop/config.mk", "cores": 8, "variant_cores": 4,
                     "parent": "imgpipe-full"},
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
    "patch": ["flow/ihp/synth.mk", "flow/drop/unit.mk", "flow/drop/unit.sdc", "flow/drop/netlist.py",
              "flow/drop/patch.py", "flow/drop/apply.tcl", "flow/drop/write_verilog.tcl", "flow/drop/count_changes.py",
              "flow/drop/equiv.py", "flow/drop/equiv.tcl"],
}
TRUNK = ["platform", "synth", "floorplan", "place", "cts"]
# A netlist drop starts from its parent block's clock tree database.
DROP_TRUNK = ["platform", "patch"]
# Register masters of the kit that the drop's proof takes for one another, sizes of one register
DROP_REGISTER_MASTERS = "sg13g2_dfrbpq_1 sg13g2_dfrbpq_2,sg13g2_dfrbp_1 sg13g2_dfrbp_2"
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
    def __init__(self, name, config, build, cores, variant_cores, parent=None):
        self.name = name
        self.parent = parent.resolve() if parent else None
        self.trunk = DROP_TRUNK if parent else TRUNK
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
        digest_files([RUNNER, self.config, FLOW_DIR / "ihp" / "kit.mk", *self.hook_files()], into)
        digest_files([PROJECT_DIR / path for path in STAGE_FILES["route" if stage in VARIANTS else stage]], into)
        if stage == "platform":
            digest_files(tree_files(FLOW_HOME / "platforms" / "ihp-sg13g2"), into)
            digest_files(tree_files(PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram", "RM_IHPSG13_1P_*"), into)
        if stage == "patch":
            cts = self.parent_results() / "4_cts.odb"
            recorded = self.parent / "stamps" / "cts.json"
            if not (cts.is_file() and recorded.is_file()):
                raise StageError(f"the parent build {self.parent} has no clock tree database")
            into.update(json.loads(recorded.read_text())["stamp"].encode())
            digest_files([cts, self.parent_results() / "4_cts.sdc"], into)
            sdc, verilog = self.variables("SDC_FILE", "VERILOG_FILES")
            digest_files(sdc.split() + verilog.split(), into)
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

    def hook_files(self):
        """Scripts that the block's own config names under flow/, such as its own hooks."""
        names = re.findall(r"\$\(FLOW_DIR\)/([\w./-]+)", self.config.read_text())
        return sorted({FLOW_DIR / name for name in names if (FLOW_DIR / name).is_file()})

    # Paths
    def results(self, variant):
        nickname, platform = self.variables("DESIGN_NICKNAME", "PLATFORM")
        return self.build / "results" / platform / nickname / variant

    def parent_results(self):
        return self.parent / self.results("base").relative_to(self.build)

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
        elif stage == "patch":
            self.patch(log)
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

    # Netlist drop on the parent's clock tree database
    def patch(self, log):
        base, work = self.results("base"), self.build / "patch"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        for old in [*base.glob("1_*"), *base.glob("4_*"), *base.glob("mem*.json"), base / "clock_period.txt"]:
            old.unlink(missing_ok=True)
        self.make(["synth"], log)
        unit_config = PROJECT_DIR / "flow" / "drop" / "unit.mk"
        shutil.rmtree(self.build / "results" / self.variables("PLATFORM")[0] / "drop_unit", ignore_errors=True)
        self.make(["synth"], log, extra=[f"DESIGN_CONFIG={unit_config}", f"DROP_CONFIG={self.config}"])
        shutil.copy2(self.parent_results() / "4_cts.odb", work / "4_cts_start.odb")
        shutil.copy2(self.parent_results() / "4_cts.sdc", base / "4_cts.sdc")

        unit, instance, registers, ports, srams = self.drop_variables()
        platform = self.build / "platform"
        std_lib = platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        macro_libs = [str(platform / "lib" / f"{sram}_typ_1p20V_25C.lib") for sram in srams]
        self.command(["openroad", "-no_init", "-exit", str(FLOW_DIR / "drop" / "write_verilog.tcl")], log,
                     ODB=str(work / "4_cts_start.odb"), VERILOG=str(work / "4_cts_start.v"))
        self.command([sys.executable, str(FLOW_DIR / "drop" / "patch.py"), "--netlist", str(work / "4_cts_start.v"),
                      "--unit", str(unit), "--instance", instance, "--registers", *registers, "--ports", *ports,
                      "--liberty", str(std_lib), *macro_libs, "--patched", str(work / "patch.v"),
                      "--tcl", str(work / "patch.tcl"), "--summary", str(work / "patch.json")], log)
        self.make(["run"], log, extra=["RUN_SCRIPT=" + str(FLOW_DIR / "drop" / "apply.tcl"),
                                       "RUN_LOG_NAME_STEM=4_2_drop", f"DROP_START={work / '4_cts_start.odb'}",
                                       f"DROP_PATCH={work / 'patch.tcl'}", f"DROP_INSTANCE={instance}",
                                       f"DROP_RESULT={base / '4_cts.odb'}"])
        self.command(["openroad", "-no_init", "-exit", str(FLOW_DIR / "drop" / "write_verilog.tcl")], log,
                     ODB=str(base / "4_cts.odb"), VERILOG=str(work / "4_cts_patched.v"))
        self.command([sys.executable, str(FLOW_DIR / "drop" / "count_changes.py"), str(work / "4_cts_start.v"),
                      str(work / "4_cts_patched.v"), "--json", str(work / "count.json")], log)

        # The patched netlist must equal the synthesis of the changed RTL.
        top, = self.variables("DESIGN_NAME")
        self.command([sys.executable, str(FLOW_DIR / "drop" / "equiv.py"), "--gold", str(base / "1_2_yosys.v"),
                      "--gate", str(work / "4_cts_patched.v"), "--top", top, "--std-lib", str(std_lib),
                      "--macro-libs", *macro_libs, "--registers", DROP_REGISTER_MASTERS,
                      "--work", str(work / "equiv")], log)

    def drop_variables(self):
        names = ["DROP_UNIT", "DROP_INSTANCE", "DROP_REGISTERS", "DROP_PORTS"]
        command = ["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={self.config}",
                   f"WORK_HOME={self.build}", *[f"print-{name}" for name in names + ["SRAMS"]]]
        result = subprocess.run(command, capture_output=True, text=True)
        values = dict(re.findall(r"^(\w+): ?(.*)$", result.stdout, re.M))
        if result.returncode or "SRAMS" not in values or any(not values.get(name) for name in names):
            raise StageError(f"the config {self.config} does not describe its drop ({', '.join(names)})")
        platform, = self.variables("PLATFORM")
        unit = self.build / "results" / platform / "drop_unit" / "base" / "1_2_yosys.v"
        return (unit, values["DROP_INSTANCE"], values["DROP_REGISTERS"].split(), values["DROP_PORTS"].split(),
                values["SRAMS"].split())

    def command(self, command, log, **environment):
        with open(log, "a") as out:
            out.write("$ " + " ".join(command) + "\n")
            out.flush()
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment)).returncode
        if status:
            raise StageError(f"{Path(command[1] if command[0] == sys.executable else command[0]).name} failed; see {log}")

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
    if stage == "patch":
        return all(path.exists() for path in (block.results("base") / "4_cts.odb", block.results("base") / "1_2_yosys.v",
                                              block.build / "patch" / "equiv" / "equiv.json"))
    final = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb", "cts": "4_cts.odb"}
    return (block.results("base") / final[stage]).exists()


def run_trunk(block, wanted, force):
    previous, stale = None, None
    for stage in block.trunk:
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
    if block.recorded(block.trunk[-1]).get("stamp") != cts_stamp:
        raise StageError(f"the clock tree database is out of date: run the {block.trunk[-1]} stage first")
    if not parallel or len(pending) == 1:
        for variant, stamp in pending:
            run_one(block, variant, stamp)
        return

    # Both variants side by side, each in a child process of its own
    children = []
    for variant, _ in pending:
        command = [sys.executable, __file__, "--config", str(block.config), "--build", str(block.build),
                   "--name", block.name, "--cores", str(block.cores), "--variant-cores", str(block.variant_cores),
                   "--stages", variant, "--serial"] + (["--force"] if force else []) \
            + (["--parent-build", str(block.parent)] if block.parent else [])
        children.append((variant, subprocess.Popen(command)))
    failed = [variant for variant, child in children if child.wait()]
    if failed:
        raise StageError(f"routing failed for {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", nargs="?", choices=sorted(BLOCKS))
    parser.add_argument("--stages", help="comma-separated subset of " + ",".join(TRUNK + VARIANTS)
                        + ", or of " + ",".join(DROP_TRUNK + VARIANTS) + " for a drop")
    parser.add_argument("--force", action="store_true", help="rerun the chosen stages whatever their stamps")
    parser.add_argument("--serial", action="store_true", help="route the two variants one after the other")
    parser.add_argument("--config", help="another block's config.mk")
    parser.add_argument("--build", help="its build folder")
    parser.add_argument("--name")
    parser.add_argument("--cores", type=int)
    parser.add_argument("--variant-cores", type=int)
    parser.add_argument("--parent-build", help="a drop's parent build, whose clock tree database it patches")
    arguments = parser.parse_args()

    parent = Path(arguments.parent_build) if arguments.parent_build else None
    if arguments.block:
        settings = BLOCKS[arguments.block]
        config, build, name = settings["config"], PROJECT_DIR / "build" / arguments.block, arguments.block
        cores, variant_cores = settings["cores"], settings["variant_cores"]
        if settings.get("parent") and parent is None:
            parent = PROJECT_DIR / "build" / settings["parent"]
    elif arguments.config and arguments.build:
        config, build, name = arguments.config, Path(arguments.build), arguments.name or Path(arguments.build).name
        cores, variant_cores = None, None
    else:
        parser.error("name a block, or give --config and --build")
    block = Block(name, config, Path(build), arguments.cores or cores, arguments.variant_cores or variant_cores,
                  parent)

    wanted = (arguments.stages or ",".join(block.trunk + VARIANTS)).split(",")
    unknown = [stage for stage in wanted if stage not in block.trunk + VARIANTS]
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
