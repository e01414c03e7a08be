"""The run and replay commands."""

import hashlib
import importlib
import json
import pathlib
import shutil
import tempfile
import time
import types

from . import changes, config, report as reports
from .context import Context, InputError, OpenRoad, StepError
from .odb import gds
from .snapshot import load_snapshot

# Outputs written, but the guard left a view over its bar
TIMING_OVER = 3
DENSITY_OVER = 4
INSIDE_MARGIN = 5

STEP_FUNCTIONS = {"recovery": ("alruba_fin.recovery", "recover"),
                  "antenna": ("alruba_fin.antenna", "repair_antennas"),
                  "vias": ("alruba_fin.vias", "choose_vias"),
                  "fill": ("alruba_fin.fill", "place_fill"),
                  "guard": ("alruba_fin.timing", "guard")}
SECTIONS = {"recovery": "recovery", "antenna": "antenna", "vias": "vias", "fill": "fill", "guard": "timing"}
EXPORT_TIMEOUT = 1200
APPLY_TIMEOUT = 1200
STREAM_TIMEOUT = 1800

# Figures that back the step order, by step and the keys under which a step
# may report them. A step can also give its own under "order".
ORDER_FIGURES = (
    ("vias given up for antenna headroom", "vias",
     ("given_up_for_antenna_headroom",)),
    ("jumpers that took a via site", "antenna",
     ("jumpers_on_via_sites", "jumpers_that_took_a_via_site", "via_sites_taken")),
    ("fill moved out of keep-outs", "fill",
     ("moved_out_of_keep_outs", "fill_moved_out_of_keep_outs", "keep_out_moves")),
)


def log(message):
    print(message, flush=True)


def step_function(step):
    module_name, function_name = STEP_FUNCTIONS[step]
    try:
        module = importlib.import_module(module_name)
    except ImportError as error:
        raise StepError(f"step {step}: {module_name} cannot be imported ({error})") from None
    function = getattr(module, function_name, None)
    if function is None:
        raise StepError(f"step {step}: {module_name} has no {function_name}")
    return function


# Layout writing
class LayoutWriter:
    """Replays change lists on fresh copies of R0 and writes them out."""

    def __init__(self, settings, openroad, scratch, header=None):
        self.settings = settings
        self.openroad = openroad
        self.scratch = pathlib.Path(scratch)
        self.header = header
        self.count = 0
        self.replayed = {}

    def apply(self, changes_path, folder, with_def=True):
        self.count += 1
        summary_path = self.scratch / f"replay_{self.count:02d}.json"
        options = [] if with_def else ["--no-def"]
        self.openroad.run("apply.py", [changes_path, self.settings.database, folder,
                                       "--summary", summary_path, *options],
                          timeout=APPLY_TIMEOUT)
        return json.loads(summary_path.read_text())

    def write(self, changes_path, folder, with_gds=True):
        """6_final.odb, and with_gds also 6_final.def and 6_final.gds, in folder."""
        folder = pathlib.Path(folder)
        summary = self.apply(changes_path, folder, with_def=with_gds)
        if with_gds:
            head, records = changes.read_changes(changes_path)
            self.stream(folder, head["block"], summary["cuts"],
                        [record for record in records if record["record"] == "gds_fill"])
        return summary

    def stream(self, folder, block, cuts, gds_fills):
        settings = self.settings
        technology = gds.write_technology(settings.layer_map,
                                          [settings.tech_lef, *settings.cell_lef],
                                          self.scratch / f"klayout_{self.count:02d}.lyt")
        target = folder / "6_final.gds"
        gds.stream((folder / "6_final.def").resolve(), block, settings.cell_gds, technology,
                   target, self.openroad.log_path("def2stream"),
                   settings.layer_map, timeout=STREAM_TIMEOUT)
        if gds_fills:
            gds.add_fill(target, gds_fills, settings.layer_map)
        found = gds.routed_cuts(target, settings.layer_map, sorted(cuts))
        for layer in sorted(cuts):
            if found.get(layer) != cuts[layer]:
                raise StepError(f"{target.name} holds {found.get(layer)} {layer} cuts of wires "
                                f"and supply vias, the database {cuts[layer]}")

    def scratch_database(self, records, folder, gds=False):
        """Replays records on a scratch copy of R0; returns the database path.

        The same records replayed before give the database of that replay.
        """
        key = hashlib.sha256("\n".join(map(changes.dumps, records)).encode()).hexdigest()
        known = self.replayed.get(key)
        if not gds and known is not None and known.is_file():
            return known
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / "changes.jsonl"
        changes.write_changes(path, self.header, records)
        self.write(path, folder, with_gds=gds)
        self.replayed[key] = folder / "6_final.odb"
        return folder / "6_final.odb"


def replay(changes_path, database, folder, settings=None):
    """alruba-fin replay: exit status and nothing written on bad input."""
    changes_path = pathlib.Path(changes_path).resolve()
    database = pathlib.Path(database).resolve()
    folder = pathlib.Path(folder).resolve()
    if not changes_path.is_file():
        raise InputError(f"{changes_path}: change list not found")
    if not database.is_file():
        raise InputError(f"{database}: database not found")
    head, records = _read_changes(changes_path)
    layout_inputs = settings or default_layout_inputs(database)
    config.check_output_folder(folder, [changes_path, database])

    staging = pathlib.Path(tempfile.mkdtemp(prefix="alruba-fin-replay-"))
    try:
        openroad = OpenRoad(staging / "logs")
        writer = LayoutWriter(_LayoutSettings(database, layout_inputs), openroad, staging)
        writer.apply(changes_path, staging / "layout")
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("6_final.odb", "6_final.def"):
            shutil.move(staging / "layout" / name, folder / name)
        summary = json.loads((staging / "replay_01.json").read_text())
        try:
            writer.stream(folder, head["block"], summary["cuts"],
                          [record for record in records if record["record"] == "gds_fill"])
        except Exception:
            for name in ("6_final.odb", "6_final.def", "6_final.gds"):
                (folder / name).unlink(missing_ok=True)
            raise
        finally:
            shutil.copytree(staging / "logs", folder / "logs", dirs_exist_ok=True)
    finally:
        shutil.rmtree(staging, ignore_errors=True)
    log(f"replayed {len(records)} records of {changes_path.name} on {database.name} "
        f"into {folder}")
    return 0


def _read_changes(path):
    try:
        return changes.read_changes(path)
    except changes.ChangeError as error:
        raise InputError(str(error)) from None


class _LayoutSettings:
    def __init__(self, database, inputs):
        self.database = database
        self.tech_lef = inputs.tech_lef
        self.cell_lef = inputs.cell_lef
        self.cell_gds = inputs.cell_gds
        self.layer_map = inputs.layer_map


def default_layout_inputs(database):
    """LEF, GDS and layer map of the flow's ihp-sg13g2 platform, for a replay without settings."""
    try:
        platform = gds.flow_home() / "platforms" / "ihp-sg13g2"
    except StepError as error:
        raise InputError(f"{database}: {error}; give --config for the layout files") from None
    inputs = types.SimpleNamespace(
        tech_lef=platform / "lef" / "sg13g2_tech.lef",
        cell_lef=sorted(path for path in (platform / "lef").glob("*.lef")
                        if path.name != "sg13g2_tech.lef"),
        cell_gds=sorted((platform / "gds").glob("*.gds")),
        layer_map=platform / "sg13g2.lyt")
    for path in [inputs.tech_lef, inputs.layer_map]:
        if not path.is_file():
            raise InputError(f"{path}: platform file not found; give --config")
    return inputs


# The run
def run(config_path):
    started = time.monotonic()
    settings = config.load_settings(config_path)
    deadline = started + settings.time_limit_min * 60
    output = settings.output
    timings = []

    # Snapshot and the input checks that need the database
    staging = pathlib.Path(tempfile.mkdtemp(prefix="alruba-fin-"))
    kept = False
    try:
        openroad = OpenRoad(staging / "logs")
        openroad.run("export.py", [settings.database, staging / "snapshot"],
                     timeout=EXPORT_TIMEOUT)
        snapshot = load_snapshot(staging / "snapshot")
        routed = [net.name for net in snapshot.nets.values() if net.wire and not net.special]
        for corner in settings.corners:
            config.check_spef(corner.spef, snapshot.block, snapshot.nets, routed)
        from . import kit as kits

        kit = kits.load_kit(settings.rules, config.KIT)

        # Every input is good: the output folder is written from here on
        output.mkdir(parents=True, exist_ok=True)
        shutil.move(staging / "snapshot", output / "snapshot")
        shutil.copytree(staging / "logs", output / "logs", dirs_exist_ok=True)
    except StepError:
        # A process that failed before the output folder exists names its log in
        # the staging folder, so that log stays.
        shutil.rmtree(staging / "snapshot", ignore_errors=True)
        kept = any((staging / "logs").glob("*.log"))
        raise
    finally:
        if not kept:
            shutil.rmtree(staging, ignore_errors=True)
    snapshot = load_snapshot(output / "snapshot")
    timings.append({"step": "snapshot", "seconds": round(time.monotonic() - started, 1)})
    log(f"snapshot of {snapshot.block}: {len(snapshot.insts)} cells, {len(snapshot.nets)} nets, "
        f"{timings[-1]['seconds']} s")

    work = output / "work"
    work.mkdir()
    openroad = OpenRoad(output / "logs")
    openroad.count = len(list((output / "logs").glob("*.log")))
    writer = LayoutWriter(settings, openroad, work,
                          changes.header(snapshot.block, snapshot.fingerprint, snapshot.dbu))
    context = Context(settings=settings, kit=kit, snapshot=snapshot, reference=None,
                      workdir=work, openroad=openroad, deadline=deadline,
                      timing_folder=output / "timing", scratch_database=writer.scratch_database)
    report = {"inputs": inputs_section(settings, snapshot), "steps": timings}
    try:
        run_steps(context, settings, writer, report, timings)
        final_started = time.monotonic()
        changes.write_changes(output / "changes.jsonl", writer.header, context.records)
        summary = writer.write(output / "changes.jsonl", output)
        timings.append({"step": "write", "seconds": round(time.monotonic() - final_started, 1)})
        report["result"] = {"records": changes.count_by_kind(context.records),
                            "fingerprint": summary["output_fingerprint"],
                            "cuts": summary["cuts"]}
    except BaseException:
        # The work folder holds the logs that a failure message names, so it stays
        for name in ("6_final.odb", "6_final.def", "6_final.gds"):
            (output / name).unlink(missing_ok=True)
        report["status"] = "failed"
        reports.write_report(output, report)
        raise
    shutil.rmtree(work, ignore_errors=True)
    timings.append({"step": "total", "seconds": round(time.monotonic() - started, 1)})
    over = (report.get("timing") or {}).get("still_over") or []
    inside = (report.get("timing") or {}).get("inside_margin") or []
    # The guard's refill may leave a window short where the undone nets block it
    short = (report.get("timing") or {}).get("density_after_refill")
    short = short if isinstance(short, list) else []
    report["status"] = ("timing over" if over else "inside margin" if inside else "density over" if short
                        else "finished")
    reports.write_report(output, report)
    log(f"finished {snapshot.block} in {timings[-1]['seconds']} s: "
        f"{len(context.records)} change records, outputs in {output}")
    if over:
        views = ", ".join(sorted({f"{entry.get('check')} {entry.get('view')}" for entry in over}))
        log(f"the guard left {views} over the bar after undoing what it could; see the report's timing section")
        return TIMING_OVER
    if inside:
        views = ", ".join(sorted({f"{entry.get('check')} {entry.get('view')}" for entry in inside}))
        log(f"the guard ended {views} inside its margin of the bar, where the judge may go either way; "
            f"see the report's timing section")
        return INSIDE_MARGIN
    if short:
        log(f"{len(short)} density windows are under their minimum after the guard's refill; "
            f"see the report's timing section")
        return DENSITY_OVER
    return 0


def run_steps(context, settings, writer, report, timings):
    report["order"] = {"steps": list(settings.steps)}

    # Reference timing of R0, which the steps and the guard read
    if settings.steps:
        step_started = time.monotonic()
        timing = importlib.import_module("alruba_fin.timing")
        context.reference = timing.time_reference(context)
        context.planning = timing.planning_views(context)
        summary = getattr(context.reference, "summary", None)
        report["timing"] = {"reference": summary() if callable(summary) else None}
        timings.append({"step": "reference timing",
                        "seconds": round(time.monotonic() - step_started, 1)})
        log(f"reference timing: {timings[-1]['seconds']} s")

    if "recovery" in settings.steps and context.reference is not None:
        recover_timing(context, settings, writer, report, timings)

    for step in settings.steps:
        if step == "recovery":
            continue
        section = SECTIONS[step]
        # The guard runs whatever the time, so that no edit is written untimed
        if context.seconds_left() <= 0 and step != "guard":
            report[section] = {"skipped": "run time limit reached before the step"}
            timings.append({"step": step, "seconds": 0.0, "skipped": True})
            log(f"{step}: skipped, run time limit reached")
            continue
        function = step_function(step)
        step_started = time.monotonic()
        folder = context.workdir / step
        folder.mkdir(parents=True, exist_ok=True)
        context.workdir = folder
        result = function(context)
        context.workdir = folder.parent
        if step == "guard":
            # The guard hands back the whole list, with its undone edits taken out
            context.records = list(result.records)
        else:
            context.records = context.records + list(result.records)
        if section == "timing":
            report[section] = dict(report.get(section, {}), **result.report)
        else:
            report[section] = result.report
        timings.append({"step": step, "seconds": round(time.monotonic() - step_started, 1),
                        "records": len(result.records)})
        log(f"{step}: {len(result.records)} records, {timings[-1]['seconds']} s")

        # Via doubling sees the jumpers and diodes, and fill the second cuts
        if step in ("antenna", "vias") and result.records and _later(settings.steps, step):
            context.snapshot = reexport(context, writer, step, result.records)
    # What the budget charged and credited by entry, for measuring the credit against the timing
    ledger = getattr(getattr(context, "budget", None), "credit_ledger", None)
    if callable(ledger) and isinstance(report.get("timing"), dict):
        report["timing"]["credit_ledger"] = ledger()
    report["order"].update(order_figures(report))


def recover_timing(context, settings, writer, report, timings):
    """Recovery, then R1 as the base that the steps plan against, with any take-back."""
    timing = importlib.import_module("alruba_fin.timing")
    recovery = step_function("recovery")
    step_started = time.monotonic()
    folder = context.workdir / "recovery"
    folder.mkdir(parents=True, exist_ok=True)
    context.workdir = folder
    try:
        result = recovery(context)
    finally:
        context.workdir = folder.parent
    section = dict(result.report)
    report["recovery"] = section
    timings.append({"step": "recovery", "seconds": round(time.monotonic() - step_started, 1),
                    "records": len(result.records)})
    log(f"recovery: {len(result.records)} swaps, {timings[-1]['seconds']} s")
    if not result.records:
        timings.append({"step": "R1 timing", "seconds": 0.0, "skipped": True})
        return

    # R1: the block with the swaps, extracted and timed in every view
    step_started = time.monotonic()
    r0_snapshot = context.snapshot
    context.records = context.records + list(result.records)
    context.snapshot = reexport(context, writer, "recovery", result.records)
    corners, modes = timing.corners_of(settings), timing.modes_of(settings)
    _, _, cut_ohms, _, workers = timing._inputs(context)
    root = timing._root(settings, modes)
    r0_variants = {"extracted": timing.TimingViews.load(context.timing_folder / "r0"),
                   timing.ALL_METAL: timing.TimingViews.load(context.timing_folder / "r0-metal")}
    r0_ours = timing.merge_views(r0_variants.values())

    def time_r1(name):
        database = writer.scratch_database(context.records, context.workdir / "after_recovery")
        variants = timing._time_round(database, corners, modes, context.timing_folder / name,
                                      context.workdir / name, root, cut_ohms, False, workers,
                                      timing._timeout(context))
        return timing.merge_views(variants.values())

    r1 = time_r1("r1")
    swaps = list(context.recovery_swaps)
    group, causes = importlib.import_module("alruba_fin.recovery").take_back(
        swaps, r0_ours, r1, context.recovery_prediction)
    section["taken_back"] = sorted(group)
    section["take_back_causes"] = causes[:50]
    if group:
        kept = [record for record in result.records if record["inst"] not in group]
        context.records = [record for record in context.records
                           if record.get("record") != "swap" or record["inst"] not in group]
        context.recovery_swaps = [swap for swap in swaps if swap.inst not in group]
        if kept:
            context.snapshot = reexport(context, writer, "recovery", kept)
            r1 = time_r1("r1-again")
        else:
            # Nothing left: the steps plan against R0 as without recovery
            context.snapshot = r0_snapshot
            r1 = None
    if r1 is not None:
        context.floors = context.planning
        context.planning = r1
        context.budget = None
        section["r1"] = {name: view.summary() for name, view in sorted(r1.views.items())}
    section["swaps_kept"] = len(context.recovery_swaps)
    timings.append({"step": "R1 timing", "seconds": round(time.monotonic() - step_started, 1)})
    log(f"R1 timing: {timings[-1]['seconds']} s, {len(group)} swaps taken back")


def _later(steps, step):
    return any(later in ("vias", "fill") for later in steps[steps.index(step) + 1:])


def reexport(context, writer, step, records):
    """Snapshot of R0 with the records so far; the nets the step rewired are checked again."""
    folder = context.workdir / f"after_{step}"
    database = writer.scratch_database(context.records, folder)
    rewired = sorted({record["net"] for record in records
                      if record["record"] in ("wiring", "diode")})
    names = folder / "rewired_nets.json"
    names.write_text(json.dumps(rewired))
    try:
        context.openroad.run("export.py", [database, folder / "snapshot", "--check-nets", names],
                             timeout=EXPORT_TIMEOUT)
    except InputError as error:
        raise StepError(f"after {step}: {error}") from None
    return load_snapshot(folder / "snapshot")


def order_figures(report):
    figures = {}
    for label, step, keys in ORDER_FIGURES:
        section = report.get(step)
        if not isinstance(section, dict) or not section:
            figures[label] = "step not run"
            continue
        found = next((section[key] for key in keys if key in section), None)
        figures[label] = found if found is not None else "not reported by the step"
    for step in ("antenna", "vias", "fill", "timing"):
        section = report.get(step)
        if isinstance(section, dict) and isinstance(section.get("order"), dict):
            figures.update(section["order"])
    recovery = report.get("recovery") if isinstance(report.get("recovery"), dict) else {}
    swaps = recovery.get("swaps_kept", recovery.get("taken", "step not run" if not recovery else 0))
    reasons = [
        "Timing recovery runs before any edit, since the slack that a stronger drive buys is "
        "room for the second cuts and fill that the planning pass found too costly; it takes "
        f"no filler site that a diode may need (swaps kept: {swaps}).",
        "Antenna repair runs next: jumpers move wires and vias, so every via decision "
        f"comes after them (jumpers that took a via site: "
        f"{figures['jumpers that took a via site']}).",
        "Via doubling runs before fill: a second cut has only the 0.41 um beside its via, "
        "while fill can go anywhere in its window. The via step keeps each net's antenna "
        f"headroom (vias given up for antenna headroom: "
        f"{figures['vias given up for antenna headroom']}).",
        "Fill comes last among the edits and nothing routes after the via step "
        f"(fill moved out of keep-outs: {figures['fill moved out of keep-outs']}).",
        "The timing guard then times the finished edits and undoes the costliest first.",
    ]
    return {"figures": figures, "reasons": reasons}


def inputs_section(settings, snapshot):
    return {"block": snapshot.block, "fingerprint": snapshot.fingerprint,
            "settings": str(settings.path), "database": str(settings.database),
            "kit": settings.kit, "rules": str(settings.rules),
            "modes": [{"name": mode.name, "sdc": [str(path) for path in mode.sdc]}
                      for mode in settings.modes],
            "corners": [{"name": corner.name, "role": corner.role, "rc": corner.rc,
                         "spef": str(corner.spef)} for corner in settings.corners],
            "steps": settings.steps, "dont_touch": settings.dont_touch,
            "time_limit_min": settings.time_limit_min}
