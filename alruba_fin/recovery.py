"""Timing recovery: stronger drives on the paths that the planned edits would cost."""

import collections
import dataclasses
import heapq
import json
import math
import os
import pathlib
import re
import subprocess
import threading
import time
import types

from . import changes
from .context import StepError, StepResult
from .odb import layout

# Added cell area that recovery may use, as a part of R0's cell area. The
# area bar is 2%, and the other half is left to diodes.
AREA_PART = 0.01
# Stronger drives tried for one cell, nearest first
DRIVES_TRIED = 2
# Slack changes below this are the timer's noise (ns)
NOISE_NS = 1e-4
# Least gain at the targets for a swap to be worth its area (ns)
LEAST_GAIN_NS = 5e-4
# A candidate is timed again before it is taken when swaps were taken since
LAZY_RECHECKS = 400
SESSION_TIMEOUT_S = 1200
# Time that the choice of swaps may take: at most this, and this part of what is left of the run
CHOICE_SECONDS = 240
CHOICE_PART = 0.15
# Metal layers whose cell shapes meet R0's wiring
CELL_LAYERS = ("Metal1", "Metal2")
PINNED = ("FIXED", "FIRM", "LOCKED", "COVER")
DRIVE = re.compile(r"^(.*)_(\d+)$")
# An R1 endpoint this much worse than predicted takes its swaps back (ns)
PREDICTION_TOLERANCE_NS = 0.005


def _get(item, key, default=None):
    if isinstance(item, dict):
        return item.get(key, default)
    return getattr(item, key, default)


def family(master):
    """(family, drive) of a master name, or None where it has no drive suffix."""
    found = DRIVE.match(master)
    return (found.group(1), int(found.group(2))) if found else None


def stronger_masters(master, masters, count=DRIVES_TRIED):
    """Stronger drives of the same family and signal pins, nearest first."""
    own = family(master)
    if own is None or master not in masters:
        return []
    pins = _signal_pins(masters[master])
    found = []
    for name, record in masters.items():
        other = family(name)
        if other is None or other[0] != own[0] or other[1] <= own[1] or record.get("filler"):
            continue
        if _signal_pins(record) != pins:
            continue
        found.append((other[1], name))
    return [name for _, name in sorted(found)[:count]]


def _signal_pins(record):
    return sorted((pin, data.get("direction")) for pin, data in record["pins"].items()
                  if data.get("use", "SIGNAL") in ("SIGNAL", "CLOCK"))


def _overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def _inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def _distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    if dx and dy:
        return math.hypot(dx, dy)
    return max(dx, dy)


def _area_um2(record, dbu):
    return record["width"] * record["height"] / dbu / dbu


# Placement of a stronger drive
@dataclasses.dataclass
class Swap:
    inst: str
    old_master: str
    master: str
    old_origin: list
    origin: list
    orient: str
    replaces: list
    fillers: list
    added_um2: float
    nets: list

    def record(self):
        return changes.swap_record(self.inst, self.old_master, self.master, self.old_origin, self.origin,
                                   self.orient, self.replaces, self.fillers)


class Placer:
    """Finds where a stronger drive fits on the filler sites beside a cell with R0's wiring as it is.

    A net whose R0 via lands inside the new cell's pin keeps its wiring, so a
    placement is taken only where every via cut and Metal1 piece that reached
    an old pin lies inside the new pin of that name, and no R0 wire of any net
    comes within the metal spacing of another net's shape of the new cell.
    """

    def __init__(self, snapshot, kit, reserved=(), spacing=None):
        self.snapshot = snapshot
        self.masters = snapshot.masters
        self.dbu = snapshot.dbu
        meta = snapshot.meta
        self.site = meta["site"]["width"]
        self.rows = {row["origin"][1]: row for row in meta["rows"]}
        self.reserved = set(reserved)
        self.spacing = spacing or {}
        for layer in CELL_LAYERS:
            if layer not in self.spacing:
                try:
                    self.spacing[layer] = int(round(kit.metal(layer).min_space))
                except (AttributeError, KeyError, TypeError):
                    self.spacing[layer] = int(round(0.18 * self.dbu if layer == "Metal1" else 0.2 * self.dbu))
        self.refill = sorted(((record["width"] // self.site, name) for name, record in self.masters.items()
                              if record.get("filler") and "decap" not in name), reverse=True)
        self._rows()
        self._wiring()

    def _rows(self):
        rows = collections.defaultdict(list)
        for inst in self.snapshot.insts.values():
            x1, y1, x2, y2 = inst["bbox"]
            rows[y1].append((x1, x2, inst["name"]))
        self.row_cells = {}
        self.row_index = {}
        for y, items in rows.items():
            items.sort()
            self.row_cells[y] = items
            for position, item in enumerate(items):
                self.row_index[item[2]] = (y, position)

    def _wiring(self):
        # R0 shapes on the cell layers and Via1 cuts, by net, bucketed by row height
        self.bucket = self.snapshot.meta["site"]["height"]
        self.shapes = collections.defaultdict(list)
        self.pin_nets = {}
        vias = self.snapshot.vias
        for net in self.snapshot.nets.values():
            if net.special:
                continue
            for inst, pin in net.terms:
                self.pin_nets[(inst, pin)] = net.name
            for shape in net.shapes:
                if shape[0] in CELL_LAYERS:
                    self._add(shape[0], net.name, shape[1:])
            for via in net.vias:
                definition = vias.get(via["name"])
                if not definition or definition.get("bottom") != "Metal1":
                    continue
                for layer, x1, y1, x2, y2 in definition["shapes"]:
                    if layer == definition.get("cut_layer"):
                        self._add("cut", net.name, [via["x"] + x1, via["y"] + y1, via["x"] + x2, via["y"] + y2])

    def _add(self, layer, net, rect):
        for key in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
            self.shapes[(layer, key)].append((net, tuple(rect)))

    def near(self, layer, rect, margin=0):
        found = set()
        for key in range((rect[1] - margin) // self.bucket, (rect[3] + margin) // self.bucket + 1):
            for net, shape in self.shapes.get((layer, key), ()):
                if _distance(shape, rect) <= margin:
                    found.add((net, shape))
        return found

    def free_run(self, name):
        """Filler cells that the cell may take, left and right of it, nearest first."""
        y, position = self.row_index[name]
        items = self.row_cells[y]
        left, right = [], []
        for step, side in ((-1, left), (1, right)):
            index = position + step
            edge = items[position][0] if step < 0 else items[position][1]
            while 0 <= index < len(items):
                x1, x2, other = items[index]
                inst = self.snapshot.insts[other]
                master = self.masters.get(inst["master"], {})
                touching = x2 == edge if step < 0 else x1 == edge
                if (not touching or not master.get("filler") or "decap" in inst["master"]
                        or inst["status"] in PINNED or other in self.reserved):
                    break
                side.append((x1, x2, other))
                edge = x1 if step < 0 else x2
                index += step
        return left, right

    def place(self, name, master):
        """A Swap, or the reason why the stronger drive does not fit."""
        inst = self.snapshot.insts[name]
        record = self.masters[master]
        old_box = inst["bbox"]
        width = record["width"]
        left, right = self.free_run(name)
        low = left[-1][0] if left else old_box[0]
        high = right[-1][1] if right else old_box[2]
        if high - low < width:
            return None, "no free filler sites beside the cell"
        starts = sorted(range(low, high - width + 1, self.site), key=lambda x: (abs(x - old_box[0]), x))
        reason = "no placement keeps R0's wiring"
        for x in starts:
            box = [x, old_box[1], x + width, old_box[3]]
            fault = self.wiring_fault(inst, master, box)
            if fault is None:
                return self._swap(inst, master, box, left + right), None
            reason = fault
        return None, reason

    def in_place(self, name, master):
        """The swap at the cell's own origin whether or not it fits, for timing alone."""
        inst = self.snapshot.insts[name]
        added = _area_um2(self.masters[master], self.dbu) - _area_um2(self.masters[inst["master"]], self.dbu)
        nets = sorted({net for (cell, _), net in self.pin_nets.items() if cell == name})
        return Swap(name, inst["master"], master, list(inst["origin"]), list(inst["origin"]), inst["orient"],
                    [], [], added, nets)

    def _origin(self, orient, master, box):
        record = self.masters[master]
        outline = layout.transform_rect(orient, (0, 0), [0, 0, record["width"], record["height"]])
        return [box[0] - outline[0], box[1] - outline[1]]

    def new_shapes(self, inst, master, box):
        """(layer, pin or None, rect) of the new cell at box."""
        orient = inst["orient"]
        origin = self._origin(orient, master, box)
        record = self.masters[master]
        found = []
        for pin, data in record["pins"].items():
            for shape in layout.transform_shapes(orient, origin, data["shapes"]):
                found.append((shape[0], pin, shape[1:]))
        for shape in layout.transform_shapes(orient, origin, record.get("obstructions") or []):
            found.append((shape[0], None, shape[1:]))
        return found

    def wiring_fault(self, inst, master, box):
        name = inst["name"]
        shapes = self.new_shapes(inst, master, box)
        signal = {pin for pin, _ in _signal_pins(self.masters[master])}
        nets = {pin: self.pin_nets.get((name, pin)) for pin in signal}
        owner = {}
        for pin in self.masters[master]["pins"]:
            owner[pin] = nets.get(pin) or f"supply {pin}"
        # Every cut and Metal1 piece on an old pin lies inside the new pin of that name
        for pin, shapes_old in inst["pins"].items():
            net = nets.get(pin)
            if pin not in signal or net is None:
                continue
            new_pin = [rect for layer, other, rect in shapes if other == pin and layer == "Metal1"]
            reached = False
            for layer, *rect in shapes_old:
                if layer != "Metal1":
                    continue
                for owner_net, cut in self.near("cut", rect):
                    if owner_net == net and _overlap(cut, rect):
                        reached = True
                        if not any(_inside(cut, other) for other in new_pin):
                            return f"a via of {net} on pin {pin} lands outside the new pin"
                for owner_net, piece in self.near("Metal1", rect):
                    if owner_net == net and _overlap(piece, rect):
                        reached = True
                        if not any(_overlap(piece, other) for other in new_pin):
                            return f"Metal1 of {net} on pin {pin} misses the new pin"
            if not reached and self.snapshot.nets[net].wire:
                return f"pin {pin} is reached off Metal1"
        # No R0 wire within the spacing of another net's shape of the new cell
        for layer, pin, rect in shapes:
            if layer not in CELL_LAYERS:
                continue
            space = self.spacing[layer]
            mine = owner.get(pin) if pin is not None else None
            for net, shape in self.near(layer, rect, space):
                if net == mine:
                    continue
                if _distance(shape, rect) < space:
                    return f"{layer} of {net} comes within {space} of the new cell's {pin or 'obstruction'}"
        return None

    def _swap(self, inst, master, box, run):
        old_box = inst["bbox"]
        span_low, span_high = min(old_box[0], box[0]), max(old_box[2], box[2])
        replaced = [item for item in run if item[0] < span_high and span_low < item[1]]
        if replaced:
            span_low = min(span_low, min(item[0] for item in replaced))
            span_high = max(span_high, max(item[1] for item in replaced))
        row = self.rows.get(old_box[1])
        filler_orient = (self.snapshot.insts[replaced[0][2]]["orient"] if replaced
                         else (row or {}).get("orientation", "R0"))
        fillers = []
        for low, high in ((span_low, box[0]), (box[2], span_high)):
            x = low
            while x < high:
                sites = (high - x) // self.site
                count, filler = next(item for item in self.refill if item[0] <= sites)
                fillers.append({"inst": f"{inst['name']}_swap_fill_{len(fillers)}", "master": filler,
                                "origin": self._origin(filler_orient, filler,
                                                       [x, old_box[1], x + count * self.site, old_box[3]]),
                                "orient": filler_orient})
                x += count * self.site
        added = (_area_um2(self.masters[master], self.dbu) - _area_um2(self.masters[inst["master"]], self.dbu))
        nets = sorted({net for (cell, _), net in self.pin_nets.items() if cell == inst["name"]})
        return Swap(inst["name"], inst["master"], master, list(inst["origin"]),
                    self._origin(inst["orient"], master, box), inst["orient"],
                    [item[2] for item in sorted(replaced)], fillers, added, nets)


# Swap sessions: one openroad process a view, with the cells replaced in the timer
class Session:
    def __init__(self, name, arguments, folder):
        from . import timing

        self.name = name
        folder = pathlib.Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        self.log_path = folder / f"{name}.log"
        self.answer_path = folder / f"{name}.answer.json"
        arguments = dict(arguments, answer=str(self.answer_path))
        argument_file = folder / f"{name}.args.json"
        argument_file.write_text(json.dumps(arguments, indent=1))
        self.log = open(self.log_path, "w")
        script = pathlib.Path(timing.__file__).parent / "odb" / "timing.tcl"
        environment = dict(os.environ, ALRUBA_ARGS=str(argument_file))
        self.process = subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                        stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=self.log,
                                        text=True, env=environment, bufsize=1)
        self.ready = None

    def send(self, line):
        try:
            self.process.stdin.write(line + "\n")
            self.process.stdin.flush()
        except (BrokenPipeError, OSError):
            raise StepError(f"swap session {self.name} ended early, see {self.log_path}") from None

    def answer(self):
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise StepError(f"swap session {self.name} ended early, see {self.log_path}")
            if line.startswith("@@ "):
                word, _, rest = line[3:].rstrip("\n").partition(" ")
                if word == "error":
                    raise StepError(f"swap session {self.name}: {json.loads(rest)}, see {self.log_path}")
                if word in ("baseline", "try", "commit"):
                    rest = self.answer_path.read_text()
                return word, rest
            self.log.write(line)

    def close(self):
        if self.process.poll() is None:
            try:
                self.send("quit")
                self.process.wait(timeout=60)
            except (StepError, subprocess.TimeoutExpired):
                self.process.kill()
        self.log.close()


class Sessions:
    """The swap sessions of every planning view, in both extractions."""

    def __init__(self, sessions, timeout=SESSION_TIMEOUT_S):
        self.sessions = sessions
        self.timeout = timeout

    def ask(self, line):
        """Send one command to every session; the answers by session name."""
        results, failures = {}, []

        def one(session):
            try:
                session.send(line)
                results[session.name] = session.answer()
            except StepError as error:
                failures.append(error)

        threads = [threading.Thread(target=one, args=(session,), daemon=True) for session in self.sessions]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join(self.timeout)
        if any(thread.is_alive() for thread in threads):
            raise StepError(f"a swap session did not answer {line.split()[0]} within {self.timeout} s")
        if failures:
            raise failures[0]
        return results

    def close(self):
        for session in self.sessions:
            session.close()


def slack_changes(text):
    try:
        items = json.loads(text)
    except ValueError as error:
        raise StepError(f"a swap session answered with a line that is not JSON ({error}): "
                        f"{text[max(error.pos - 80, 0):error.pos + 40]!r}") from None
    return {(check, pin): (None if value is None else float(value)) for check, pin, value in items}


# Choice of swaps
class Ledger:
    """What each endpoint entry has left after the planned edits, in the merged planning views.

    ``left`` is by (view, check, pin) in ns, negative at a target. ``slacks``
    holds each session's slack by (check, pin), so that a swap's change in
    the merged view is the change of the lesser of the two extractions.
    """

    def __init__(self, left, pairs):
        self.left = dict(left)
        self.pairs = pairs
        self.slacks = {}

    def merged(self, view, key, changed=None):
        values = []
        for session in self.pairs[view]:
            value = (changed or {}).get(session, {}).get(key, self.slacks[session].get(key))
            if value is not None:
                values.append(value)
        return min(values) if values else None

    def deltas(self, changed):
        """Change of the merged slack (ns) by (view, check, pin), from each session's changed slacks."""
        found = {}
        for view, sessions in self.pairs.items():
            keys = set()
            for session in sessions:
                keys.update(changed.get(session, {}))
            for key in keys:
                before, after = self.merged(view, key), self.merged(view, key, changed)
                if before is None or after is None:
                    continue
                if abs(after - before) >= NOISE_NS:
                    found[(view, *key)] = after - before
        return found

    def judge(self, deltas):
        """(gain at the targets in ns, the entry that refuses it or None)."""
        gain = 0.0
        for key, delta in deltas.items():
            left = self.left.get(key)
            if left is None:
                continue
            if key[1] == "setup" and left < 0:
                # A target counts what it gains up to its need, and all it loses
                gain += min(delta, -left) if delta > 0 else delta
            elif delta < 0 and left + delta < -NOISE_NS:
                return 0.0, key
        return gain, None

    def take(self, changed, deltas):
        for session, items in changed.items():
            self.slacks[session].update(items)
        for key, delta in deltas.items():
            if key in self.left:
                self.left[key] += delta

    def targets(self):
        return {key: -left for key, left in self.left.items() if key[1] == "setup" and left < -NOISE_NS}


def choose(sessions, ledger, candidates, area_cap_um2, deadline, log=print):
    """Lazy greedy choice by gain per added area; returns the taken swaps and the figures."""
    figures = {"timed": 0, "refused_by_spare": collections.Counter(), "no_gain": 0, "taken": 0,
               "area_um2": 0.0, "rechecks": 0}
    by_id = {str(number): swap for number, swap in enumerate(candidates)}

    def time_one(number):
        swap = by_id[number]
        answers = sessions.ask(f"try {number} {swap.inst} {swap.master}")
        figures["timed"] += 1
        changed = {name: slack_changes(rest) for name, (_, rest) in answers.items()}
        deltas = ledger.deltas(changed)
        gain, refused = ledger.judge(deltas)
        return gain, refused, changed, deltas

    heap = []
    for number in by_id:
        if time.monotonic() > deadline:
            break
        gain, refused, _, _ = time_one(number)
        swap = by_id[number]
        if refused is not None:
            figures["refused_by_spare"][refused[1]] += 1
            continue
        if gain < LEAST_GAIN_NS:
            figures["no_gain"] += 1
            continue
        heapq.heappush(heap, (-gain / max(swap.added_um2, 0.1), number, 0))
    log(f"recovery: {figures['timed']} candidates timed, {len(heap)} with a gain")

    taken, taken_cells, epoch, area = [], set(), 0, 0.0
    while heap and ledger.targets() and figures["rechecks"] < LAZY_RECHECKS:
        if time.monotonic() > deadline:
            figures["stopped"] = "run time"
            break
        score, number, seen = heapq.heappop(heap)
        swap = by_id[number]
        if swap.inst in taken_cells or area + swap.added_um2 > area_cap_um2:
            continue
        if seen != epoch:
            figures["rechecks"] += 1
            gain, refused, changed, deltas = time_one(number)
            if refused is not None or gain < LEAST_GAIN_NS:
                continue
            new_score = -gain / max(swap.added_um2, 0.1)
            if heap and new_score > heap[0][0]:
                heapq.heappush(heap, (new_score, number, epoch))
                continue
        else:
            gain, refused, changed, deltas = time_one(number)
            if refused is not None or gain < LEAST_GAIN_NS:
                continue
        answers = sessions.ask(f"commit {swap.inst} {swap.master}")
        committed = {name: slack_changes(rest) for name, (_, rest) in answers.items()}
        ledger.take(committed, ledger.deltas(committed))
        taken.append((swap, gain))
        taken_cells.add(swap.inst)
        area += swap.added_um2
        epoch += 1
    figures["taken"] = len(taken)
    figures["area_um2"] = round(area, 3)
    figures["refused_by_spare"] = dict(figures["refused_by_spare"])
    return taken, figures


# The step
def _cell_area_um2(snapshot):
    total = 0.0
    for inst in snapshot.insts.values():
        record = snapshot.masters.get(inst["master"])
        if record and not record.get("filler"):
            total += _area_um2(record, snapshot.dbu)
    return total


def _drivers(snapshot):
    """Driving (instance, pin) of each net."""
    found = {}
    for net in snapshot.nets.values():
        if net.special:
            continue
        for inst, pin in net.terms:
            if inst == "PIN" or inst not in snapshot.insts:
                continue
            master = snapshot.masters.get(snapshot.insts[inst]["master"], {})
            if (master.get("pins", {}).get(pin) or {}).get("direction") == "OUTPUT":
                found[net.name] = (inst, pin)
    return found


def antenna_exclusions(context, snapshot):
    """Nets that antenna repair will rewire, and the fillers within a diode's reach of their gates."""
    from . import antenna

    model = antenna.AntennaModel(context.kit, snapshot)
    violations = model.violations()
    nets = {violation.net for violation in violations}
    reach = antenna.DIODE_REACH_UM * snapshot.dbu
    centres = []
    for violation in violations:
        try:
            centres.append(antenna._pin_centre(snapshot, violation.gate))
        except (KeyError, ValueError):
            continue
    reserved = set()
    if centres:
        for inst in snapshot.insts.values():
            master = snapshot.masters.get(inst["master"], {})
            if not master.get("filler"):
                continue
            x1, y1, x2, y2 = inst["bbox"]
            # Any part of the filler within the diode reach of a gate, measured as the antenna step does
            if any(max(x1 - x, x - x2, 0) + max(y1 - y, y - y2, 0) <= reach for x, y in centres):
                reserved.add(inst["name"])
    return nets, reserved


def _dont_touch_nets(snapshot, settings):
    patterns = list(_get(settings, "dont_touch") or [])
    return {net.name for net in snapshot.nets.values()
            if not net.special and (net.dont_touch or not net.editable(patterns))}


def candidates_for(context, targets, planning, placer, excluded_nets, report):
    """Swaps for the cells that drive the data nets on the targets' listed paths."""
    snapshot = context.snapshot
    drivers = _drivers(snapshot)
    cells = collections.Counter()
    for view, check, pin in targets:
        end = planning[view].endpoints_by_pin().get(pin)
        if end is None:
            continue
        for net, role in end.nets(check).items():
            if role == "data" and net in drivers:
                cells[drivers[net][0]] += 1
    figures = collections.Counter()
    swaps, blocked = [], []
    for name in sorted(cells):
        inst = snapshot.insts[name]
        if inst.get("dont_touch") or inst["status"] in PINNED:
            figures["fixed or dont-touch"] += 1
            continue
        nets = {net for (cell, _), net in placer.pin_nets.items() if cell == name}
        if nets & excluded_nets["antenna"]:
            figures["on a net that antenna repair rewires"] += 1
            continue
        if nets & excluded_nets["dont_touch"]:
            figures["on a dont-touch net"] += 1
            continue
        stronger = stronger_masters(inst["master"], snapshot.masters)
        if not stronger:
            figures["no stronger drive in the library"] += 1
            continue
        # Each cell counts once: placed where any drive fits, else by its nearest drive's cause
        causes = []
        for master in stronger:
            swap, reason = placer.place(name, master)
            if swap is None:
                causes.append(reason if reason.startswith("no ") else "stronger drive would need new wiring")
                blocked.append(placer.in_place(name, master))
                continue
            swaps.append(swap)
        if len(causes) < len(stronger):
            figures["cells with a placement"] += 1
        else:
            figures[causes[0]] += 1
    report["path_cells"] = len(cells)
    report["path_cells_by_outcome"] = dict(sorted(figures.items()))
    return swaps, blocked


def _planning_pass(context):
    """Via and fill solved with every edit charged and none refused; the budget afterwards."""
    from . import fill, timing, vias

    saved = (context.budget, context.workdir, context.records)
    views = context.planning or context.reference
    context.budget = timing.Budget(views, None, refuse=False)
    folder = pathlib.Path(context.workdir) / "planning"
    folder.mkdir(parents=True, exist_ok=True)
    context.workdir = folder
    try:
        via_result = vias.choose_vias(context)
        context.records = list(saved[2]) + list(via_result.records)
        fill_result = fill.place_fill(context)
        budget = context.budget
    finally:
        context.budget, context.workdir, context.records = saved
    return budget, via_result, fill_result


def _session_arguments(context, view, corner, mode, spef, watch, root):
    from . import timing

    return {"database": timing._absolute(context.settings.database), "liberty": corner.liberty,
            "spef": timing._absolute(spef), "sdc": [timing._absolute(path) for path in mode.sdc],
            "vars": mode.vars, "root": timing._absolute(root), "mode": mode.name, "corner": corner.name,
            "view": view, "derate": timing.DERATE, "band_fraction": timing.SETUP_CRITICAL,
            "paths_per_endpoint": timing.PATHS_PER_ENDPOINT, "output": str(watch) + ".unused",
            "session": str(watch)}


def open_sessions(context, planning, left, folder):
    """A swap session for each planning view in the reference's and in the all-metal extraction."""
    from . import timing

    corners = {corner.name: corner for corner in timing.corners_of(context.settings)}
    modes = {mode.name: mode for mode in timing.modes_of(context.settings)}
    root = timing._root(context.settings, list(modes.values()))
    # R0's all-metal SPEFs, as the reference timing extracted them under the run's work folder
    metal_work = pathlib.Path(context.settings.output) / "work" / "timing" / "r0-metal"
    sessions, pairs = [], {}
    for view in planning:
        watch = {"setup": sorted({pin for (name, check, pin) in left if name == view.name and check == "setup"}),
                 "hold": sorted({pin for (name, check, pin) in left if name == view.name and check == "hold"})}
        path = pathlib.Path(folder) / f"{view.name}.watch.json"
        path.write_text(json.dumps(watch))
        corner, mode = corners[view.corner], modes[view.mode]
        spefs = {"plain": corner.spef, "metal": metal_work / f"{corner.name}-{timing.VIEWS[timing.ALL_METAL]}.spef"}
        pairs[view.name] = []
        for extraction, spef in spefs.items():
            if not pathlib.Path(spef).is_file():
                raise StepError(f"recovery: no {extraction} SPEF {spef} for view {view.name}")
            name = f"{view.name}-{extraction}"
            sessions.append(Session(name, _session_arguments(context, view.name, corner, mode, spef, path, root),
                                    folder))
            pairs[view.name].append(name)
    try:
        for session in sessions:
            word, rest = session.answer()
            if word != "ready":
                raise StepError(f"swap session {session.name} began with {word}, see {session.log_path}")
            session.ready = rest
            watched, _, wanted = rest.partition(" of ")
            if watched.strip() != wanted.split()[0]:
                raise StepError(f"swap session {session.name} found {rest}, see {session.log_path}")
    except BaseException:
        Sessions(sessions).close()
        raise
    return Sessions(sessions), pairs


def recover(context):
    """The recovery step: swaps on the targets' paths, as records, with its report section."""
    started = time.monotonic()
    report = {"targets": 0}
    planning = context.planning or context.reference
    if planning is None:
        return StepResult([], {"skipped": "no reference timing"}, 0.0)

    # Planning pass
    mark = time.monotonic()
    budget, via_result, fill_result = _planning_pass(context)
    left = {(view, check, pin): value for view, check, pin, value in budget.entries()}
    targets = {key: -value for key, value in left.items() if key[1] == "setup" and value < -NOISE_NS}
    report["planning_pass"] = {"seconds": round(time.monotonic() - mark, 1),
                               "second_cuts": via_result.report.get("doubled"),
                               "fill_records": len(fill_result.records),
                               "edits_charged": budget.charged}
    report["targets"] = len(targets)
    report["need_ns"] = {f"{view} {pin}": round(need, 6) for (view, _, pin), need in sorted(targets.items())}
    if not targets:
        report["skipped"] = "no endpoint is a target: recovery, its routing and R1 are skipped"
        return StepResult([], report, time.monotonic() - started)

    # Candidates
    mark = time.monotonic()
    snapshot = context.snapshot
    antenna_nets, reserved = antenna_exclusions(context, snapshot)
    placer = Placer(snapshot, context.kit, reserved)
    excluded = {"antenna": antenna_nets, "dont_touch": _dont_touch_nets(snapshot, context.settings)}
    swaps, blocked = candidates_for(context, targets, planning, placer, excluded, report)
    report["fillers_reserved_for_diodes"] = len(reserved)
    report["candidates"] = len(swaps)
    report["candidate_seconds"] = round(time.monotonic() - mark, 1)
    if not swaps and not blocked:
        report["taken"] = 0
        return StepResult([], report, time.monotonic() - started)

    # Timing of the candidates
    mark = time.monotonic()
    folder = pathlib.Path(context.workdir) / "sessions"
    folder.mkdir(parents=True, exist_ok=True)
    sessions, pairs = open_sessions(context, planning, left, folder)
    try:
        ledger = Ledger(left, pairs)
        for name, (_, rest) in sessions.ask("baseline").items():
            ledger.slacks[name] = slack_changes(rest)
        start_slacks = {key: ledger.merged(key[0], key[1:]) for key in ledger.left}
        report["sessions_ready_seconds"] = round(time.monotonic() - mark, 1)
        cap = AREA_PART * _cell_area_um2(snapshot)
        # Recovery leaves the run the time of the steps after it
        deadline = time.monotonic() + min(CHOICE_SECONDS, CHOICE_PART * max(context.seconds_left(), 0.0))
        taken, figures = choose(sessions, ledger, swaps, cap, deadline)
        after = ledger.targets()
        made_slacks = {key: ledger.merged(key[0], key[1:]) for key in ledger.left}
        # What the path cells that did not fit would buy, were they placed and
        # wired: timed and committed in the sessions alone, never written
        ceiling = {}
        if blocked and after and time.monotonic() < deadline:
            more, ceiling = choose(sessions, ledger, blocked, cap, deadline)
            ceiling["targets_left"] = len(ledger.targets())
            ceiling["need_left_ns"] = round(sum(ledger.targets().values()), 6)
            ceiling["bought_ns"] = round(sum(after.values()) - ceiling["need_left_ns"], 6)
            ceiling["swaps"] = [{"inst": swap.inst, "from": swap.old_master, "to": swap.master,
                                 "added_um2": round(swap.added_um2, 3), "gain_ns": round(gain, 6)}
                                for swap, gain in more]
    finally:
        sessions.close()
    report.update(figures)
    report["if_unplaced_cells_fitted"] = ceiling or "not timed"
    report["area_cap_um2"] = round(cap, 1)
    report["timing_seconds"] = round(time.monotonic() - mark, 1)
    report["targets_left"] = len(after)
    report["need_ns_total"] = round(sum(targets.values()), 6)
    report["need_left_ns_total"] = round(sum(after.values()), 6)
    report["bought_ns"] = {f"{view} {pin}": round(targets[(view, check, pin)] - after.get((view, check, pin), 0.0), 6)
                           for (view, check, pin) in sorted(targets)}
    report["swaps"] = [{"inst": swap.inst, "from": swap.old_master, "to": swap.master,
                        "shift_um": round((swap.origin[0] - swap.old_origin[0]) / snapshot.dbu, 3),
                        "added_um2": round(swap.added_um2, 3), "gain_ns": round(gain, 6)}
                       for swap, gain in taken]
    report["nets_rewired"] = 0
    report["r0_vias_lost_to_rewiring"] = 0
    report["no_stronger_drive"] = report["path_cells_by_outcome"].get("no stronger drive in the library", 0)
    records = [swap.record() for swap, _ in taken]
    context.recovery_swaps = [swap for swap, _ in taken]
    # The change that the timer gave each entry, for the check of R1
    context.recovery_prediction = {}
    for key, before in start_slacks.items():
        now = made_slacks.get(key)
        if before is not None and now is not None and abs(now - before) >= NOISE_NS:
            context.recovery_prediction[key] = now - before
    return StepResult(records, report, time.monotonic() - started)


def take_back(swaps, r0, r1, prediction, tolerance=PREDICTION_TOLERANCE_NS):
    """Swaps that R1 shows costing hold, or setup beyond the prediction, with every swap sharing a net.

    r0 and r1 are R0 and R1 in the same extractions, each merged over them;
    prediction holds the setup change that the swap sessions gave each
    entry, by (view, check, pin).
    """
    from . import timing

    by_net = collections.defaultdict(set)
    for swap in swaps:
        for net in swap.nets:
            by_net[net].add(swap.inst)
    blamed, causes = set(), []
    for view in r1:
        before = r0[view.name].endpoints_by_pin()
        hold_floor = max(r0[view.name].hold_worst_ns, 0.0) + timing.HOLD_MARGIN_NS
        for end in view.endpoints:
            old = before.get(end.pin)
            checks = []
            if old is not None and end.hold < min(old.hold, hold_floor) - timing.HOLD_TOLERANCE_NS:
                checks.append("hold")
            if old is not None and math.isfinite(end.setup) and math.isfinite(old.setup):
                expected = prediction.get((view.name, "setup", end.pin), 0.0)
                if end.setup - old.setup < min(expected, 0.0) - tolerance:
                    checks.append("setup")
            for check in checks:
                nets = set(end.nets(check))
                found = {inst for net in nets for inst in by_net.get(net, ())}
                if found:
                    blamed |= found
                    causes.append({"view": view.name, "check": check, "endpoint": end.pin,
                                   "slack_ns": round(end.setup if check == "setup" else end.hold, 6)})
    # Swaps that share a net go back together
    group = set(blamed)
    grown = True
    while grown:
        grown = False
        for swap in swaps:
            if swap.inst in group:
                continue
            if any(group & by_net[net] for net in swap.nets):
                group.add(swap.inst)
                grown = True
    return group, causes
