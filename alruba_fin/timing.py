"""Timing views, the delay cost of an edit, endpoint budgets and the timing guard."""

import bisect
import collections
import concurrent.futures
import dataclasses
import heapq
import json
import math
import os
import pathlib
import re
import subprocess
import time

from .context import StepError, StepResult

DERATE = 0.05
SETUP_CRITICAL = 0.10
GUARD_SHARE = 0.01
CHARGED_SETUP_PART = 0.5
# Part of a made edit's gain at an endpoint that the budget gives back to it
CREDIT_PART = 0.5
HOLD_TOLERANCE_NS = 1e-4

# The bars that the block is judged by: setup WNS and TNS within 2% of the
# period, hold no worse than R0. The guard's copies and the judge's agree on
# the change from R0 to within a tenth of the setup bar and 0.5 ps of hold
# (the figures measured on the test blocks lie below these), so a view that
# ends within a margin of its bar could be judged either way.
BAR_SHARE = 0.02
SETUP_MARGIN_PART = 0.1
HOLD_MARGIN_NS = 5e-4
NOMINAL_SLEW_NS = 0.1

# An endpoint's worst path changes as soon as edits on it are undone, so each
# endpoint in the band carries the nets of its few worst paths.
PATHS_PER_ENDPOINT = 5

# Per-micron wire capacitance (fF) and resistance (ohm) of a minimum-width
# wire, from the flow's correlation of the ihp-sg13g2 platform (setRC.tcl).
# That file gives Metal1 a placeholder capacitance, so Metal1 takes Metal2's.
# The top metals are not in it and take Metal5's figures, which overstates them.
WIRE_CAP_FF_PER_UM = {"Metal1": 0.169, "Metal2": 0.169, "Metal3": 0.183, "Metal4": 0.166,
                      "Metal5": 0.0857, "TopMetal1": 0.0857, "TopMetal2": 0.0857}
WIRE_OHM_PER_UM = {"Metal1": 8.55, "Metal2": 2.54, "Metal3": 1.54, "Metal4": 0.631,
                   "Metal5": 0.684, "TopMetal1": 0.1, "TopMetal2": 0.1}
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_OHM = 20.0

# OpenRCX, which sign-off extracts with, gives a via's own metal no
# capacitance (on the full-size test block, 38,970 nets whose only edits were
# second cuts kept their extracted capacitance). The guard's all-metal view
# draws the enclosure metal that lies off a net's wires as wiring of the net,
# so the guard sees it and the models charge it where this is set.
VIA_METAL_EXTRACTED = True

# Enclosure metal off the wires in fF per um2, the all-metal view over grounded fill with nominal rules, one layer at a
# time, on release 3.0's finished imgpipe block (flow/measure/enclosure_charge.py; Metal2 12.98 pF on 18,274 um2).
# Metal5 rests on 123 um2 only. The top metals had none and take Metal4's.
ENCLOSURE_CAP_FF_PER_UM2 = {"Metal1": 0.516, "Metal2": 0.710, "Metal3": 0.784, "Metal4": 0.503,
                            "Metal5": 0.919, "TopMetal1": 0.503, "TopMetal2": 0.503}

# Capacitance of grounded fill to a wire: fF per um of facing run over the
# space (same layer), per um2 of overlap (next layer), per um of run over one
# plus the lateral distance (next layer, beside the tile) and per um2 of
# overlap two layers away. Fitted to OpenRCX with the kit's rules on a routed
# block that carried the stock density fill as grounded metal (correlation
# 0.97 over the 439 nets it touched, total within 10%).
FILL_SIDE = 0.017
FILL_OVERLAP = 0.14
FILL_FRINGE = 0.0105
FILL_OVERLAP_TWO = 0.018
COUPLING_REACH_UM = 6.0

# Undo order of the guard
UNDO_ORDER = {"fill": 0, "stub": 1, "cut": 2}

# OpenRCX extracts net and special wiring only: database fill shapes change no
# net's capacitance. The guard's all-metal view therefore holds fill as
# grounded special wiring.
EXTRACTOR_READS_FILL = False

# Extraction views of a database, by the name the guard reports them under
ALL_METAL = "all metal"
VIEWS = {"extracted": "extracted", "grounded fill": "grounded", ALL_METAL: "metal"}


# Liberty

_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|[(){};:,]|[^\s(){};:,"]+', re.S)


@dataclasses.dataclass
class Group:
    kind: str
    args: list
    attributes: dict = dataclasses.field(default_factory=dict)
    groups: list = dataclasses.field(default_factory=list)

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = [token for token in _TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attributes[name] = _unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [_unquote(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            position += 1
    return root


def _numbers(items):
    return [float(value) for item in items for value in item.replace(",", " ").split()]


@dataclasses.dataclass
class Table:
    """A delay or slew table with its slew and load axes (either may be absent)."""

    slews: list
    loads: list
    values: list  # [slew][load]

    def load_slope(self, slew, load):
        if len(self.loads) < 2:
            return 0.0
        row = _interpolate_rows(self.slews, self.values, slew)
        index = min(max(bisect.bisect_right(self.loads, load) - 1, 0), len(self.loads) - 2)
        return (row[index + 1] - row[index]) / (self.loads[index + 1] - self.loads[index])

    def slew_slope(self, slew, load):
        if len(self.slews) < 2:
            return 0.0
        index = min(max(bisect.bisect_right(self.slews, slew) - 1, 0), len(self.slews) - 2)
        low = _interpolate(self.loads, self.values[index], load)
        high = _interpolate(self.loads, self.values[index + 1], load)
        return (high - low) / (self.slews[index + 1] - self.slews[index])


def _interpolate(axis, values, x):
    if len(axis) < 2:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def _interpolate_rows(axis, rows, x):
    if len(axis) < 2:
        return rows[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[index]) / (axis[index + 1] - axis[index])
    return [low + share * (high - low) for low, high in zip(rows[index], rows[index + 1])]


@dataclasses.dataclass
class Arc:
    related: str
    delays: list
    slews: list


@dataclasses.dataclass
class LibertyPin:
    direction: str
    capacitance: float
    arcs: list = dataclasses.field(default_factory=list)


DELAY_TYPES = ("combinational", "combinational_rise", "combinational_fall", "rising_edge",
               "falling_edge", "three_state_enable", "three_state_disable", "clear", "preset")


class Library:
    """The cells of one corner's Liberty files, reduced to what the cost model reads."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(pathlib.Path(path))

    def _read(self, path):
        try:
            root = parse_liberty(path.read_text(errors="replace"))
        except (OSError, ValueError) as error:
            raise StepError(f"{path}: cannot read Liberty ({error})")
        libraries = root.all("library")
        if not libraries:
            raise StepError(f"{path}: no library group")
        library = libraries[0]
        time_unit = library.attributes.get("time_unit", "1ns")
        time_scale = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1}.get(time_unit)
        load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
        load_scale = float(load_unit[0]) * {"pf": 1.0, "ff": 1e-3}.get(load_unit[1].lower(), 0.0)
        if time_scale is None or not load_scale:
            raise StepError(f"{path}: unsupported units {time_unit} {load_unit}")
        templates = {}
        for template in library.all("lu_table_template"):
            variables = [template.attributes.get(f"variable_{i}", "") for i in (1, 2)]
            indexes = [_numbers(template.attributes.get(f"index_{i}", [])) for i in (1, 2)]
            templates[template.args[0] if template.args else ""] = (variables, indexes)
        for cell in library.all("cell"):
            pins = {}
            for group in cell.all("pin"):
                for name in group.args:
                    pins[name] = self._pin(group, templates, time_scale, load_scale)
            for bus in cell.all("bus"):
                whole = self._pin(bus, templates, time_scale, load_scale)
                for name in bus.args:
                    pins[name] = whole
                for group in bus.all("pin"):
                    member = self._pin(group, templates, time_scale, load_scale, whole)
                    for name in group.args:
                        pins[name] = member
            self.cells[cell.args[0]] = pins

    def _pin(self, group, templates, time_scale, load_scale, bus=None):
        direction = group.attributes.get("direction", bus.direction if bus else "")
        if "capacitance" in group.attributes:
            capacitance = float(group.attributes["capacitance"]) * load_scale
        else:
            capacitance = bus.capacitance if bus else 0.0
        arcs = []
        for timing in group.all("timing"):
            if timing.attributes.get("timing_type", "combinational") not in DELAY_TYPES:
                continue
            delays = [self._table(table, templates, time_scale, load_scale)
                      for kind in ("cell_rise", "cell_fall") for table in timing.all(kind)]
            slews = [self._table(table, templates, time_scale, load_scale)
                     for kind in ("rise_transition", "fall_transition") for table in timing.all(kind)]
            for related in timing.attributes.get("related_pin", "").split():
                arcs.append(Arc(related, [table for table in delays if table], [table for table in slews if table]))
        return LibertyPin(direction, capacitance, arcs or (bus.arcs if bus else []))

    @staticmethod
    def _table(group, templates, time_scale, load_scale):
        variables, indexes = templates.get(group.args[0] if group.args else "", (["", ""], [[], []]))
        axes = [_numbers(group.attributes.get(f"index_{i}", [])) or indexes[i - 1] for i in (1, 2)]
        values = [value * time_scale for value in _numbers(group.attributes.get("values", []))]
        if not values:
            return None
        scales = [load_scale if "capacitance" in variable else time_scale for variable in variables]
        axes = [[value * scale for value in axis] for axis, scale in zip(axes, scales)]
        first, second = variables[0], variables[1] if axes[1] else ""
        if not axes[0]:
            slews, loads, rows = [0.0], [0.0], [values[:1]]
        elif not axes[1]:
            if "capacitance" in first:
                slews, loads, rows = [0.0], axes[0], [values]
            else:
                slews, loads, rows = axes[0], [0.0], [[value] for value in values]
        else:
            width = len(axes[1])
            rows = [values[i:i + width] for i in range(0, len(values), width)]
            if "capacitance" in first and "transition" in second:
                slews, loads, rows = axes[1], axes[0], [list(column) for column in zip(*rows)]
            elif "transition" in first and "capacitance" in second:
                slews, loads = axes[0], axes[1]
            else:
                return None
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            return None
        return Table(slews, loads, rows)

    def pin(self, cell, pin):
        pins = self.cells.get(cell)
        if pins is None:
            return None
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin))

    def drive(self, cell, pin, load_pf, slew_ns=NOMINAL_SLEW_NS):
        """Delay and output slew per pF of load (kOhm), worst over the pin's arcs."""
        found = self.pin(cell, pin)
        if found is None or not found.arcs:
            return None
        delay = max((table.load_slope(slew_ns, load_pf) for arc in found.arcs for table in arc.delays), default=0.0)
        slew = max((table.load_slope(slew_ns, load_pf) for arc in found.arcs for table in arc.slews), default=0.0)
        return delay, slew

    def slew_gain(self, cell, pin, load_pf=0.01, slew_ns=NOMINAL_SLEW_NS):
        """Delay per ns of input slew of the arcs that start at an input pin."""
        pins = self.cells.get(cell, {})
        gains = [table.slew_slope(slew_ns, load_pf) for other in pins.values() for arc in other.arcs
                 if arc.related == pin for table in arc.delays]
        return max(gains, default=0.0)


_LIBRARIES = {}


def load_library(paths):
    key = tuple(str(path) for path in paths)
    if key not in _LIBRARIES:
        _LIBRARIES[key] = Library(paths)
    return _LIBRARIES[key]


# Timing views

@dataclasses.dataclass
class Endpoint:
    pin: str
    setup: float
    hold: float
    paths: dict

    def nets(self, check):
        """Net name to role (data, launch, capture, branch or common) on the worst path of a check.

        The branch is the net where the launch and capture clock paths part: both
        run through it but to different sinks, so an edit on it can move one
        sink's arrival more than the other's, which common path pessimism
        removal does not cancel. The lists come from the endpoint towards the
        clock source, so it is the first launch net that the capture side
        also has.
        """
        path = self.paths.get(check)
        if not path:
            return {}
        roles = {}
        launch_order = list(path.get("launch", ()))
        launch = set(launch_order)
        capture = set(path.get("capture", ()))
        for name in path.get("data", ()):
            roles[name] = "data"
        for name in launch | capture:
            roles[name] = "common" if name in launch and name in capture else "launch" if name in launch else "capture"
        branch = next((name for name in launch_order if name in capture), None)
        if branch is not None:
            roles[branch] = "branch"
        return roles

    def gaps(self, check):
        """Net name to the lead (ns) of its best listed path over the worst, where it is not on the worst."""
        return (self.paths.get(check) or {}).get("gap", {})

    def clock_pins(self, check):
        """(launch pins with their paths' lead in ns, capture pin, reference pin) of a check, or None
        where the view does not record them.

        A port check's reference is the clock pin its port delay is given
        against: the launch of an input port, the capture of an output port.
        """
        path = self.paths.get(check)
        if not path or "launch_pins" not in path:
            return None
        return dict(path["launch_pins"]), path.get("capture_pin"), path.get("reference_pin")


@dataclasses.dataclass
class View:
    name: str
    mode: str
    corner: str
    period_ns: float
    setup_wns_ns: float
    setup_tns_ns: float
    hold_wns_ns: float
    hold_tns_ns: float
    setup_worst_ns: float
    hold_worst_ns: float
    band_ns: float
    nets: dict
    endpoints: list
    setup_limit_ns: float = None
    hold_limit_ns: float = None
    # Loads from the clock source to each recorded clock pin, as
    # [net, instance, pin] ([net, "PIN", port] at a port), by pin
    clock_pins: dict = None
    # Registers picked by at_mean_arrival, by pin: their clock, offset from
    # the mean (ns), and each tree load's share of the clock's registers
    mean_references: dict = None

    def __post_init__(self):
        if self.setup_limit_ns is None:
            self.setup_limit_ns = max(self.band_ns, self.setup_worst_ns + self.band_ns)
        if self.hold_limit_ns is None:
            self.hold_limit_ns = max(self.band_ns, self.hold_worst_ns + self.band_ns)

    def limit(self, check):
        """Slack below which every endpoint of a check is listed."""
        return self.setup_limit_ns if check == "setup" else self.hold_limit_ns

    @classmethod
    def load(cls, path):
        path = pathlib.Path(path)
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise StepError(f"{path}: cannot read timing view ({error})")
        missing = [key for key in ("view", "mode", "corner", "period_ns", "setup_tns_ns", "hold_tns_ns",
                                   "setup_worst_ns", "hold_worst_ns", "nets", "endpoints") if key not in data]
        if missing:
            raise StepError(f"{path}: timing view lacks {', '.join(missing)}")
        endpoints = [Endpoint(item[0], _slack(item[1]), _slack(item[2]), item[3] if len(item) > 3 else {})
                     for item in data["endpoints"]]
        return cls(data["view"], data["mode"], data["corner"], data["period_ns"],
                   data.get("setup_wns_ns") or 0.0, data["setup_tns_ns"] or 0.0,
                   data.get("hold_wns_ns") or 0.0, data["hold_tns_ns"] or 0.0,
                   _slack(data["setup_worst_ns"]), _slack(data["hold_worst_ns"]),
                   data.get("band_ns", SETUP_CRITICAL * data["period_ns"]), data["nets"], endpoints,
                   data.get("setup_limit_ns"), data.get("hold_limit_ns"), data.get("clock_pins") or {},
                   data.get("mean_references") or {})

    def endpoints_by_pin(self):
        return {end.pin: end for end in self.endpoints}

    def summary(self):
        return {"setup_wns_ns": self.setup_wns_ns, "setup_tns_ns": self.setup_tns_ns,
                "hold_wns_ns": self.hold_wns_ns, "hold_tns_ns": self.hold_tns_ns,
                "setup_worst_ns": _finite(self.setup_worst_ns), "hold_worst_ns": _finite(self.hold_worst_ns)}


def _slack(value):
    return math.inf if value is None else float(value)


def _finite(value):
    return None if value is None or math.isinf(value) else round(value, 6)


class TimingViews:
    """The views of one timing round, by view name."""

    def __init__(self, views):
        self.views = dict(views)

    @classmethod
    def load(cls, folder):
        folder = pathlib.Path(folder)
        paths = sorted(folder.glob("*.json"))
        if not paths:
            raise StepError(f"{folder}: no timing views")
        return cls({view.name: view for view in map(View.load, paths)})

    def __iter__(self):
        return iter(self.views.values())

    def __getitem__(self, name):
        return self.views[name]

    def net_slack(self, net):
        """Worst setup and hold slack of a net over all views (inf where unconstrained)."""
        setup = hold = math.inf
        for view in self:
            entry = view.nets.get(net)
            if entry:
                setup = min(setup, _slack(entry[0]))
                hold = min(hold, _slack(entry[1]))
        return setup, hold

    def setup_critical(self, fraction=SETUP_CRITICAL):
        """Nets whose setup slack in some view is below a fraction of that view's period."""
        found = set()
        for view in self:
            limit = fraction * view.period_ns
            found.update(name for name, entry in view.nets.items()
                         if entry[0] is not None and entry[0] < limit)
        return found

    def summary(self):
        return {name: view.summary() for name, view in sorted(self.views.items())}


# Snapshot access. The snapshot may hold objects or plain records.

def _get(item, key, default=None):
    if isinstance(item, dict):
        return item.get(key, default)
    return getattr(item, key, default)


def _by_name(collection):
    if collection is None:
        return {}
    if isinstance(collection, dict):
        return collection
    return {_get(item, "name"): item for item in collection}


def _layer_shapes(shapes):
    by_layer = {}
    for shape in shapes or ():
        by_layer.setdefault(shape[0], []).append(tuple(shape[1:5]))
    return by_layer


def _uncovered_area(rect, covers):
    """Area of rect outside the union of covers, by splitting on their edges."""
    x1, y1, x2, y2 = rect
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in covers
              if a < x2 and c > x1 and b < y2 and d > y1]
    if not inside:
        return (x2 - x1) * (y2 - y1)
    xs = sorted({x1, x2, *(v for r in inside for v in (r[0], r[2]))})
    ys = sorted({y1, y2, *(v for r in inside for v in (r[1], r[3]))})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(a <= cx <= c and b <= cy <= d for a, b, c, d in inside):
                area += (right - left) * (top - bottom)
    return area


def wire_lengths(wire, vias=None):
    """Length per layer (database units) and via count of a wire given as operations."""
    lengths = {}
    count = 0
    layer = None
    last = None
    vias = vias or {}
    for operation in wire or ():
        kind = operation[0]
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = operation[2] if kind != "PATH" else operation[1]
            last = None
        elif kind in ("POINT", "POINT_EXT"):
            point = (operation[1], operation[2])
            if last is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif kind in ("VIA", "TECH_VIA"):
            count += 1
            definition = vias.get(operation[1])
            if definition is not None:
                bottom, top = _get(definition, "bottom"), _get(definition, "top")
                layer = top if layer == bottom else bottom if layer == top else layer
    return lengths, count


def wire_rects(wire, widths, vias=None):
    """Rectangles of a wire's segments and patches by layer, without its vias (database units)."""
    rects = {}
    layer = None
    last = None
    vias = vias or {}
    for operation in wire or ():
        kind = operation[0]
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = operation[1] if kind == "PATH" else operation[2]
            last = None
        elif kind in ("POINT", "POINT_EXT"):
            point = (operation[1], operation[2])
            half = widths.get(layer, 200) // 2
            extension = operation[3] if kind == "POINT_EXT" else half
            if last is not None and point != last and layer is not None:
                (x1, y1), (x2, y2) = sorted([last, point])
                if y1 == y2:
                    rect = (x1 - extension, y1 - half, x2 + extension, y1 + half)
                else:
                    rect = (x1 - half, y1 - extension, x1 + half, y2 + extension)
                rects.setdefault(layer, []).append(rect)
            last = point
        elif kind in ("VIA", "TECH_VIA"):
            definition = vias.get(operation[1])
            if definition is not None:
                bottom, top = _get(definition, "bottom"), _get(definition, "top")
                layer = top if layer == bottom else bottom if layer == top else layer
        elif kind == "RECT" and last is not None and layer is not None:
            x, y = last
            rects.setdefault(layer, []).append((x + operation[1], y + operation[2], x + operation[3], y + operation[4]))
    return rects


# Cost model

@dataclasses.dataclass
class Edit:
    """One piece of a change list, with the capacitance and series resistance it adds per net."""

    kind: str  # fill, stub, cut, diode, jumper
    record: int
    part: int = None
    caps: dict = dataclasses.field(default_factory=dict)  # net: fF
    ohms: dict = dataclasses.field(default_factory=dict)  # net: ohm in series

    @property
    def undoable(self):
        return self.kind in UNDO_ORDER

    @property
    def key(self):
        return (self.record, self.part)

    def nets(self):
        return set(self.caps) | set(self.ohms)


class CostModel:
    """Delay change of an edit on its net at each corner.

    For capacitance dC added to a net we take dt = (Rd + Rw/2) dC + G Sd dC, where
    Rd and Sd are the slopes of the driver's delay and output slew over load
    (Liberty, at the net's load and a nominal input slew), Rw is the net's wire
    resistance and G the largest slope of the loads' delays over input slew.
    A series resistance dR (a second cut takes 20 ohm to 10) gives
    dt = dR C / 2, with C the net's load. Both get the late derate.
    For an edit at a via of a clock net, ``pin_delays`` gives the change at
    each load pin from the net's RC tree instead.
    """

    def __init__(self, libraries, snapshot=None, views=None, derate=DERATE, slew_ns=NOMINAL_SLEW_NS, cut_ohms=None):
        self.libraries = {corner: load_library(paths) for corner, paths in libraries.items()}
        self.snapshot = snapshot
        self.views = views
        self.derate = derate
        self.slew_ns = slew_ns
        self.cut_ohms = cut_ohms or {}
        self.insts = _by_name(_get(snapshot, "insts")) if snapshot is not None else {}
        self.nets = _by_name(_get(snapshot, "nets")) if snapshot is not None else {}
        self.fallbacks = 0
        self.tree_counts = {"nets": 0, "pins_off_tree": 0, "vias_off_tree": 0}
        self._drive = {}
        self._trees = {}
        self._node_ff = {}

    def _view_entry(self, net, corner):
        if self.views is None:
            return None
        for view in self.views:
            if view.corner == corner and net in view.nets:
                return view.nets[net]
        return None

    def _terms(self, net):
        record = self.nets.get(net)
        return _get(record, "terms", []) if record is not None else []

    def _master(self, inst):
        record = self.insts.get(inst)
        return _get(record, "master") if record is not None else None

    def wire_ohm(self, net):
        record = self.nets.get(net)
        if record is None:
            return 0.0
        dbu = _get(_get(self.snapshot, "meta", {}), "dbu_per_micron", 1000) or 1000
        lengths, _ = wire_lengths(_get(record, "wire"))
        return sum(length / dbu * WIRE_OHM_PER_UM.get(layer, 1.0) for layer, length in lengths.items())

    def drive(self, net, corner):
        """(driver kOhm, slew kOhm, load slew gain, load pF, wire kOhm) of a net at a corner."""
        key = (net, corner)
        if key in self._drive:
            return self._drive[key]
        library = self.libraries[corner]
        entry = self._view_entry(net, corner)
        load_pf = (entry[2] / 1000.0) if entry and entry[2] else None
        driver = entry[3] if entry and len(entry) > 3 else ""
        cell = pin = None
        if driver and "/" in driver:
            inst, pin = driver.rsplit("/", 1)
            cell = self._master(inst)
        gain = 0.0
        pin_load = 0.0
        for term in self._terms(net):
            if term[0] == "PIN":
                continue
            master = self._master(term[0])
            found = library.pin(master, term[1]) if master else None
            if found is None:
                continue
            if found.direction == "output" and cell is None:
                cell, pin = master, term[1]
            elif found.direction != "output":
                pin_load += found.capacitance
                gain = max(gain, library.slew_gain(master, term[1], slew_ns=self.slew_ns))
        if load_pf is None:
            load_pf = pin_load
        found = library.drive(cell, pin, load_pf, self.slew_ns) if cell else None
        if found is None:
            # An input port or a cell without arcs: a buffer of drive 1
            self.fallbacks += 1
            found = library.drive("sg13g2_buf_1", "X", load_pf, self.slew_ns) or (4.0, 8.0)
        result = (found[0], found[1], gain, load_pf, self.wire_ohm(net) / 1000.0)
        self._drive[key] = result
        return result

    def delay(self, net, added_cap_ff=0.0, series_ohm=0.0):
        """Delay change (ns, positive is slower) of a net at every corner."""
        result = {}
        for corner in self.libraries:
            driver, slew, gain, load_pf, wire = self.drive(net, corner)
            cap = added_cap_ff / 1000.0
            change = (driver + wire / 2) * cap + gain * slew * cap
            change += series_ohm / 1000.0 * load_pf / 2
            result[corner] = change * (1 + self.derate)
        return result

    def _term(self, term):
        """Shapes of a net's term and whether it drives the net."""
        if term[0] == "PIN":
            port = (_get(self.snapshot, "bterms") or {}).get(term[1])
            return (_get(port, "shapes") or [] if port else []), bool(port) and _get(port, "direction") == "INPUT"
        inst = self.insts.get(term[0])
        if inst is None:
            return [], False
        master = (_get(self.snapshot, "masters") or {}).get(_get(inst, "master")) or {}
        direction = ((master.get("pins") or {}).get(term[1]) or {}).get("direction")
        return (_get(inst, "pins") or {}).get(term[1]) or [], direction == "OUTPUT"

    def tree(self, net):
        """The net's RC tree from the snapshot, or None where it has no wire or no driver on it."""
        if net in self._trees:
            return self._trees[net]
        record = self.nets.get(net)
        tree = None
        if record is not None and _get(record, "wire"):
            tree = NetTree(record, self.snapshot, self.cut_ohms)
            for term in _get(record, "terms") or ():
                shapes, drives = self._term(term)
                node = tree.attach(tuple(term), shapes) if shapes else None
                if drives and node is not None and tree.driver is None:
                    tree.driver = tuple(term)
            if tree.driver is None:
                tree = None
            else:
                tree.grow(tree.pin_nodes.pop(tree.driver))
                self.tree_counts["nets"] += 1
                self.tree_counts["pins_off_tree"] += len(tree.unplaced) + sum(
                    1 for node in tree.pin_nodes.values() if node not in tree.parent)
        self._trees[net] = tree
        return tree

    def node_ff(self, net, tree, corner):
        """Capacitance of each tree node at a corner (fF): its wire, scaled to the view's load of the
        net less the pins, and the pins that hang there."""
        key = (net, corner)
        if key not in self._node_ff:
            library = self.libraries[corner]
            pins = {}
            for term, node in tree.pin_nodes.items():
                master = self._master(term[0]) if term[0] != "PIN" else None
                found = library.pin(master, term[1]) if master else None
                if found is not None:
                    pins[node] = pins.get(node, 0.0) + found.capacitance * 1000.0
            wire = sum(tree.wire_ff.values())
            entry = self._view_entry(net, corner)
            scale = 1.0
            if entry and entry[2] and wire > 0:
                scale = max(entry[2] - sum(pins.values()), 0.0) / wire
            caps = {node: cap * scale + pins.get(node, 0.0) for node, cap in tree.wire_ff.items()}
            self._node_ff[key] = tree.downstream_ff(caps)
        return self._node_ff[key]

    def pin_delays(self, net, via, added_cap_ff=0.0, series_ohm=0.0):
        """Delay change (ns) at each load pin of a net at every corner for an edit at one of its vias.

        The via's resistance changes by series_ohm, which moves the loads
        below it by that times the capacitance below it (Elmore). The added
        capacitance sits at the via's lower end and moves every load by the
        driver's resistance and the wire resistance that its path shares with
        the via's, plus the driver's slew term. None where the via is not on
        the net's tree, which leaves the edit to the lumped model.
        """
        tree = self.tree(net)
        ends = tree.via_nodes(via) if tree is not None else None
        if ends is None:
            if tree is not None:
                self.tree_counts["vias_off_tree"] += 1
            return None
        lower = ends[1]
        shared = tree.shared.get(lower)
        if shared is None:
            shared = {term: tree.shared_ohm(lower, node) / 1000.0 for term, node in tree.pin_nodes.items()
                      if node in tree.parent}
            tree.shared[lower] = shared
        lumped = self.delay(net, added_cap_ff, series_ohm)
        cap = added_cap_ff / 1000.0
        result = {}
        for corner in self.libraries:
            driver, slew, gain, _, _ = self.drive(net, corner)
            below_pf = self.node_ff(net, tree, corner).get(lower, 0.0) / 1000.0
            delays = {}
            for term, ohm in shared.items():
                change = (driver + ohm) * cap + gain * slew * cap
                if tree.below(lower, tree.pin_nodes[term]):
                    change += series_ohm / 1000.0 * below_pf
                delays[term] = change * (1 + self.derate)
            result[corner] = PinDelays(delays, lumped[corner])
        return result

    def second_cut_delay(self, net, stub_um=None, stub_um2=None):
        """A second cut: half the cut resistance, and the metal it adds off the net's wires.

        stub_um is wire length per layer at minimum width, stub_um2 enclosure area per layer.
        """
        cap = sum(wire_cap_ff(layer, length) for layer, length in (stub_um or {}).items())
        cap += enclosure_cap_ff(stub_um2)
        return self.delay(net, cap if VIA_METAL_EXTRACTED else 0.0, -CUT_OHM / 2)

    def diode_delay(self, net, master="sg13g2_antennanp", pin="A"):
        return self.delay(net, self.pin_cap_ff(master, pin))

    def jumper_delay(self, net, added_um=None, removed_um=None, cuts=2):
        """A jumper: metal added and removed (um per layer) and the cuts it puts in series."""
        cap = sum(wire_cap_ff(layer, length) for layer, length in (added_um or {}).items())
        cap -= sum(wire_cap_ff(layer, length) for layer, length in (removed_um or {}).items())
        return self.delay(net, max(cap, 0.0), cuts * CUT_OHM)

    @classmethod
    def from_context(cls, context, views=None):
        corners = corners_of(context.settings)
        return cls({corner.name: corner.liberty for corner in corners}, context.snapshot,
                   views if views is not None else context.reference)

    def pin_cap_ff(self, master, pin):
        caps = [library.pin(master, pin).capacitance for library in self.libraries.values()
                if library.pin(master, pin) is not None]
        return max(caps, default=0.0) * 1000.0


class PinDelays(dict):
    """Delay change (ns) at each load pin of one net, keyed by (instance, pin) or ("PIN", port).

    A load that the net's RC tree does not reach takes ``default``, the
    net's delay change as the lumped model gives it.
    """

    def __init__(self, delays, default):
        super().__init__(delays)
        self.default = default


class NetTree:
    """RC tree of one routed net from its wire, rooted at its driver.

    Nodes are wire points by layer. Each wire segment is split at the points
    of the same layer that lie on it, so that a branch that starts in the
    middle of a segment joins it there. Vias join their two layers through
    their cut resistance. The tree is the least-resistance path from the
    driver to every node, and each load pin hangs at a node inside its own
    shapes, or at the nearest node of its layers where none lies inside.
    """

    def __init__(self, record, snapshot, cut_ohms=None):
        meta = _get(snapshot, "meta", {}) or {}
        self.dbu = _get(meta, "dbu_per_micron", 1000) or 1000
        widths = {_get(layer, "name"): _get(layer, "width") for layer in _get(meta, "layers", []) or []}
        rules = _get(meta, "rules", {}) or {}
        vias = _get(snapshot, "vias") or {}
        cut_ohms = cut_ohms or {}
        self.wire_ff = {}
        self.via_edges = {}
        self.pin_nodes = {}
        self.unplaced = []
        edges = {}
        segments = []
        layer = rule = previous = None
        for index, operation in enumerate(_get(record, "wire") or ()):
            kind = operation[0]
            if kind in ("PATH", "SHORT", "VWIRE", "JUNCTION"):
                layer = operation[1] if kind == "PATH" else operation[2]
                previous = None
            elif kind == "RULE":
                rule = operation[1]
            elif kind in ("POINT", "POINT_EXT"):
                point = (operation[1], operation[2])
                self.wire_ff.setdefault((layer, *point), 0.0)
                if previous is not None and point != previous:
                    width = (rules.get(rule) or {}).get(layer) or widths.get(layer) or 200
                    segments.append((layer, previous, point, width))
                previous = point
            elif kind in ("VIA", "TECH_VIA") and previous is not None:
                definition = vias.get(operation[1])
                if definition is None:
                    continue
                bottom, top = _get(definition, "bottom"), _get(definition, "top")
                other = top if layer == bottom else bottom
                cut_layer = _get(definition, "cut_layer")
                ohm = cut_ohms.get(cut_layer, CUT_OHM) / max(_get(definition, "cuts", 1) or 1, 1)
                ends = ((layer, *previous), (other, *previous))
                self.wire_ff.setdefault(ends[1], 0.0)
                self._join(edges, ends[0], ends[1], ohm)
                self.via_edges[index] = (ends, cut_layer)
                layer = other

        # Segments split at the points on them
        along = {}
        for layer, x, y in self.wire_ff:
            along.setdefault((layer, "y", y), []).append(x)
            along.setdefault((layer, "x", x), []).append(y)
        for values in along.values():
            values.sort()
        for layer, start, end, width in segments:
            (x1, y1), (x2, y2) = sorted([start, end])
            if y1 == y2:
                values, fixed, low, high = along[(layer, "y", y1)], y1, x1, x2
                make = lambda value, fixed=fixed, layer=layer: (layer, value, fixed)
            else:
                values, fixed, low, high = along[(layer, "x", x1)], x1, y1, y2
                make = lambda value, fixed=fixed, layer=layer: (layer, fixed, value)
            stops = values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]
            ohm_per_um = WIRE_OHM_PER_UM.get(layer, 1.0) * (widths.get(layer) or width) / width
            for a, b in zip(stops, stops[1:]):
                length = (b - a) / self.dbu
                self._join(edges, make(a), make(b), length * ohm_per_um)
                cap = wire_cap_ff(layer, length) / 2
                self.wire_ff[make(a)] += cap
                self.wire_ff[make(b)] += cap
        self.edges = edges
        self.driver = None
        self.root = None
        self.parent = {}
        self.ohm = {}
        self.shared = {}

    @staticmethod
    def _join(edges, a, b, ohm):
        for one, other in ((a, b), (b, a)):
            links = edges.setdefault(one, {})
            links[other] = min(ohm, links.get(other, math.inf))

    def attach(self, term, shapes):
        """Hang a pin at a node inside its shapes, else at the nearest node of its layers (any layer last)."""
        best = None
        inside = []
        for layer, x1, y1, x2, y2 in shapes:
            for node in self.wire_ff:
                if node[0] != layer:
                    continue
                dx = max(x1 - node[1], 0, node[1] - x2)
                dy = max(y1 - node[2], 0, node[2] - y2)
                if dx + dy == 0:
                    inside.append(node)
                if best is None or dx + dy < best[0]:
                    best = (dx + dy, node)
        # The router may reach one pin at several points, which its own metal joins
        for node in inside[1:]:
            self._join(self.edges, inside[0], node, 0.0)
        if best is None and self.wire_ff and shapes:
            x, y = shapes[0][1], shapes[0][2]
            best = min((abs(node[1] - x) + abs(node[2] - y), node) for node in self.wire_ff)
        if best is None:
            self.unplaced.append(term)
            return None
        self.pin_nodes[term] = best[1]
        return best[1]

    def grow(self, root):
        """Least-resistance tree from the driver's node, with each node's resistance to it (ohm)."""
        self.root = root
        self.ohm = {root: 0.0}
        self.parent = {root: None}
        queue = [(0.0, root)]
        done = set()
        while queue:
            ohm, node = heapq.heappop(queue)
            if node in done:
                continue
            done.add(node)
            for other, step in self.edges.get(node, {}).items():
                if other not in done and ohm + step < self.ohm.get(other, math.inf):
                    self.ohm[other] = ohm + step
                    self.parent[other] = node
                    heapq.heappush(queue, (ohm + step, other))
        children = {}
        for node, parent in self.parent.items():
            if parent is not None:
                children.setdefault(parent, []).append(node)
        # Entry and exit order, for the subtree test
        self.enter, self.leave = {}, {}
        order = []
        stack = [(root, False)]
        count = 0
        while stack:
            node, finished = stack.pop()
            if finished:
                self.leave[node] = count
                order.append(node)
                continue
            self.enter[node] = count
            count += 1
            stack.append((node, True))
            stack.extend((child, False) for child in children.get(node, ()))
        self.post_order = order

    def below(self, node, other):
        """Whether other lies in the subtree of node."""
        return node in self.enter and other in self.enter and \
            self.enter[node] <= self.enter[other] and self.leave[other] <= self.leave[node]

    def downstream_ff(self, node_ff):
        """Capacitance at and below every node (fF) for the given node capacitances."""
        total = dict(node_ff)
        for node in self.post_order:
            parent = self.parent.get(node)
            if parent is not None:
                total[parent] = total.get(parent, 0.0) + total.get(node, 0.0)
        return total

    def shared_ohm(self, node, other):
        """Resistance common to the driver's paths to two nodes (ohm)."""
        while other is not None and not self.below(other, node):
            other = self.parent.get(other)
        return self.ohm.get(other, 0.0) if other is not None else 0.0

    def via_nodes(self, via):
        """(upper end, lower end) of a via of the wire, the lower end being away from the driver, or None."""
        op = _get(via, "op")
        found = self.via_edges.get(op)
        if found is None:
            x, y, cut_layer = _get(via, "x"), _get(via, "y"), _get(via, "cut_layer")
            found = next((entry for entry in self.via_edges.values()
                          if entry[1] == cut_layer and entry[0][0][1:] == (x, y)), None)
        if found is None:
            return None
        a, b = found[0]
        if self.parent.get(b) == a:
            return a, b
        if self.parent.get(a) == b:
            return b, a
        return None


def wire_cap_ff(layer, length_um):
    return WIRE_CAP_FF_PER_UM.get(layer, WIRE_CAP_FF_PER_UM["Metal2"]) * length_um


def enclosure_cap_ff(areas_um2):
    """Capacitance of via enclosure metal off a net's wires (um2 per layer), none where the guard cannot see it."""
    if not VIA_METAL_EXTRACTED:
        return 0.0
    return sum(ENCLOSURE_CAP_FF_PER_UM2.get(layer, ENCLOSURE_CAP_FF_PER_UM2["Metal2"]) * area
               for layer, area in (areas_um2 or {}).items() if area > 0)


def coupling_cap_ff(wire_layer, wire, fill_layer, fill, dbu=1000):
    """Capacitance that a grounded fill rectangle adds to a wire rectangle (fF)."""
    if wire_layer not in METAL_ORDER or fill_layer not in METAL_ORDER:
        return 0.0
    gap = abs(METAL_ORDER.index(wire_layer) - METAL_ORDER.index(fill_layer))
    overlap_x = (min(wire[2], fill[2]) - max(wire[0], fill[0])) / dbu
    overlap_y = (min(wire[3], fill[3]) - max(wire[1], fill[1])) / dbu
    if overlap_x > 0 and overlap_y > 0:
        return {1: FILL_OVERLAP, 2: FILL_OVERLAP_TWO}.get(gap, 0.0) * overlap_x * overlap_y
    if overlap_x > 0:
        space, run = -overlap_y, overlap_x
    elif overlap_y > 0:
        space, run = -overlap_x, overlap_y
    else:
        return 0.0
    if space > COUPLING_REACH_UM:
        return 0.0
    if gap == 0:
        return FILL_SIDE * run / max(space, 0.05)
    if gap == 1:
        return FILL_FRINGE * run / (1.0 + space)
    return 0.0


class FillIndex:
    """Fill rectangles of a change list in buckets, for the nets near each one."""

    def __init__(self, records, bucket_um=10.0, dbu=1000):
        self.dbu = dbu
        self.bucket = int(bucket_um * dbu)
        self.items = []
        self.grid = {}
        for index, record in enumerate(records):
            if record.get("record") != "fill":
                continue
            for part, rect in enumerate(record["rects"]):
                self.items.append((index, part, record["layer"], tuple(rect)))
        for number, (_, _, layer, rect) in enumerate(self.items):
            for key in self._keys(layer, rect, 0):
                self.grid.setdefault(key, []).append(number)

    def _keys(self, layer, rect, margin):
        x1, y1, x2, y2 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
        for i in range(x1 // self.bucket, x2 // self.bucket + 1):
            for j in range(y1 // self.bucket, y2 // self.bucket + 1):
                yield (layer, i, j)

    def near(self, shapes):
        """(record, part) to added fF for the given wire shapes of one net."""
        found = {}
        margin = int(COUPLING_REACH_UM * self.dbu)
        for shape in shapes:
            layer = shape[0]
            if layer not in METAL_ORDER:
                continue
            rect = tuple(shape[1:5])
            position = METAL_ORDER.index(layer)
            seen = set()
            for other in METAL_ORDER[max(position - 2, 0):position + 3]:
                for key in self._keys(other, rect, margin):
                    for number in self.grid.get(key, ()):
                        if number in seen:
                            continue
                        seen.add(number)
                        record, part, fill_layer, fill = self.items[number]
                        cap = coupling_cap_ff(layer, rect, fill_layer, fill, self.dbu)
                        if cap > 0:
                            found[(record, part)] = found.get((record, part), 0.0) + cap
        return found


def record_edits(records, snapshot, model=None, nets_of_interest=None):
    """Break a change list into edits with their added capacitance and resistance.

    Fill is attributed only to the nets of interest (all nets if None), since
    finding the neighbours of every tile is the expensive part.
    """
    nets = _by_name(_get(snapshot, "nets"))
    vias = _by_name(_get(snapshot, "vias")) if isinstance(_get(snapshot, "vias"), (list, tuple)) \
        else (_get(snapshot, "vias") or {})
    meta = _get(snapshot, "meta", {}) or {}
    dbu = _get(meta, "dbu_per_micron", 1000) or 1000
    widths = {_get(layer, "name"): (_get(layer, "width") or 200) / dbu for layer in _get(meta, "layers", []) or []}
    dbu_widths = {name: int(round(width * dbu)) for name, width in widths.items()}
    shapes_of = {}
    wires_of = {}

    def shapes(net):
        if net not in shapes_of:
            shapes_of[net] = _layer_shapes(_get(nets.get(net), "shapes", []) if net in nets else [])
        return shapes_of[net]

    def wires(net):
        if net not in wires_of:
            wires_of[net] = wire_rects(_get(nets.get(net), "wire", []) if net in nets else [], dbu_widths, vias)
        return wires_of[net]

    edits = []
    for index, record in enumerate(records):
        kind = record.get("record")
        if kind == "via":
            net = record["net"]
            new = record["new"]
            x, y = record["at"]
            cut_layer = new.get("cut_layer")
            old = vias.get(record["old"])
            old_cuts = _get(old, "cuts", 1) or 1
            new_cuts = sum(1 for shape in new["shapes"] if shape[0] == cut_layer) or 2
            areas = {}
            # The net's wire segments and the old via's own enclosures count as existing metal
            existing = {layer: list(rects) for layer, rects in wires(net).items()}
            for shape in _get(old, "shapes", []) or []:
                existing.setdefault(shape[0], []).append((shape[1] + x, shape[2] + y, shape[3] + x, shape[4] + y))
            for shape in new["shapes"]:
                layer = shape[0]
                if layer == cut_layer or layer not in METAL_ORDER:
                    continue
                rect = (shape[1] + x, shape[2] + y, shape[3] + x, shape[4] + y)
                area = _uncovered_area(rect, existing.get(layer, ()))
                width = widths.get(layer, 0.2) or 0.2
                # Slivers below a tenth of a square are enclosure rounding
                if area > 0.1 * (width * dbu) ** 2:
                    areas[layer] = areas.get(layer, 0.0) + area / dbu / dbu
            cap = sum(ENCLOSURE_CAP_FF_PER_UM2.get(layer, ENCLOSURE_CAP_FF_PER_UM2["Metal2"]) * area
                      for layer, area in areas.items())
            ohm = CUT_OHM * (1.0 / new_cuts - 1.0 / old_cuts)
            charged = {net: cap} if cap and VIA_METAL_EXTRACTED else {}
            edits.append(Edit("stub" if cap > 0 else "cut", index, None, charged, {net: ohm}))
        elif kind == "diode":
            cap = model.pin_cap_ff(record["master"], record.get("pin", "A")) if model else 1.1
            edits.append(Edit("diode", index, None, {record["net"]: cap}, {}))
        elif kind == "wiring":
            net = record["net"]
            before, before_vias = wire_lengths(_get(nets.get(net), "wire", []), vias)
            after, after_vias = wire_lengths(record["wire"], vias)
            cap = sum(wire_cap_ff(layer, (after.get(layer, 0) - before.get(layer, 0)) / dbu)
                      for layer in set(before) | set(after))
            ohm = CUT_OHM * max(after_vias - before_vias, 0)
            edits.append(Edit("jumper" if record.get("reason") == "jumper" else "diode", index, None,
                              {net: max(cap, 0.0)}, {net: ohm}))
    fills = FillIndex(records, dbu=dbu)
    if fills.items:
        by_key = {}
        for net in (nets_of_interest if nets_of_interest is not None else nets):
            if net not in nets:
                continue
            flat = [[layer, *rect] for layer, rects in shapes(net).items() for rect in rects]
            for key, cap in fills.near(flat).items():
                by_key.setdefault(key, {})[net] = cap
        for (index, part), caps in sorted(by_key.items()):
            edits.append(Edit("fill", index, part, caps, {}))
    return edits


# Budget

class Budget:
    """Endpoint shares of the guard's budget, charged by edits before they are made.

    In each view the setup budget is a share of the period (half the bar),
    split evenly over the endpoints within the band. An endpoint may also
    spend the slack it has above the reference's worst setup slack (or above
    zero where that is negative) where that worst lies within the band, so
    the worst endpoint of a critical view gets its share only and a second
    cut that speeds the capture clock cannot eat the block's setup margin.
    In a view with no endpoint in the band, an endpoint may spend its own
    positive slack down to the worst less the share. Hold gets no share: an
    endpoint may lose
    only the slack it has above the reference's worst hold slack (or above
    zero where that is negative). A net that is near critical but on no
    endpoint's recorded path is held to its own slack, as a data net.

    An edit on a clock net is charged at each check's own clock pins: the
    change of the launch arrival less the capture arrival, which costs hold
    where it is negative and setup where it is positive. A port check whose
    delay is given against another clock pin takes that pin for its launch
    (input) or capture (output), and a register picked by at_mean_arrival
    counts as its clock's mean arrival.
    """

    def __init__(self, views, model=None, share=GUARD_SHARE, derate=DERATE, floors=None, refuse=True):
        self.model = model
        self.derate = derate
        # A planning pass charges every edit and refuses none, so that each
        # entry's shortfall can be read afterwards
        self.refuse = refuse
        views = list(views)
        # Clock nets that some check's clock pins sit behind, in any view
        self.clock_nets = {link[0] for view in views for chain in (view.clock_pins or {}).values() for link in chain}
        self.clock_nets |= {load[0] for view in views for entry in (view.mean_references or {}).values()
                            for load in entry.get("loads", ())}
        self.views = {}
        for view in views:
            floor = None
            if floors is not None:
                try:
                    floor = floors[view.name]
                except KeyError:
                    raise StepError(f"the budget's floors have no view {view.name}") from None
            self.views[view.name] = _ViewBudget(view, share, self.clock_nets, floor)
        self.refused = 0
        self.charged = 0

    @classmethod
    def from_context(cls, context):
        """The run's budget (see ``run_budget``), with a cost model on the context's snapshot."""
        if not isinstance(context.reference, TimingViews):
            raise StepError("the run has no reference timing for the budget")
        return run_budget(context, CostModel.from_context(context))

    def delays_by_view(self, delays):
        """Expand {corner: ns} to {view: ns}; a dict keyed by view passes through."""
        if set(delays) & set(self.views):
            return delays
        return {name: delays.get(budget.corner, 0.0) for name, budget in self.views.items()}

    def cost(self, net, added_cap_ff=0.0, series_ohm=0.0):
        if self.model is None:
            raise StepError("the budget has no cost model")
        return self.delays_by_view(self.model.delay(net, added_cap_ff, series_ohm))

    def fits(self, net, delays):
        if not self.refuse:
            return True
        delays = self.delays_by_view(delays)
        return all(budget.fits(net, delays.get(name, 0.0)) for name, budget in self.views.items())

    def try_charge(self, net, delays):
        """Charge a delay change (ns, by view or by corner) on a net; False leaves the budget as it was."""
        delays = self.delays_by_view(delays)
        if not self.fits(net, delays):
            self.refused += 1
            return False
        for name, budget in self.views.items():
            budget.charge(net, delays.get(name, 0.0))
        self.charged += 1
        return True

    def refusals(self, net, delays):
        """Who refuses a delay change: view, check, endpoint, the net's role there, harm and what is left."""
        delays = self.delays_by_view(delays)
        found = []
        for name, budget in self.views.items():
            for entry in budget.refusals(net, delays.get(name, 0.0)):
                found.append(dict(entry, view=name))
        return found

    def try_edit(self, net, added_cap_ff=0.0, series_ohm=0.0):
        return self.try_charge(net, self.cost(net, added_cap_ff, series_ohm))

    def cost_both(self, net, metal_cap_ff=0.0, series_ohm=0.0, plain_cap_ff=0.0, via=None):
        """Delay by view in both extractions: the plain one sees ``plain_cap_ff`` and the
        series resistance, the all-metal one also the metal that the plain one leaves out.

        An edit at a via of a clock net that some check's clock pins sit
        behind is given per load pin, from the net's RC tree.
        """
        if via is not None and net in self.clock_nets and self.model is not None:
            plain = self.model.pin_delays(net, via, plain_cap_ff, series_ohm)
            metal = self.model.pin_delays(net, via, plain_cap_ff + metal_cap_ff, series_ohm)
            if plain is not None:
                plain, metal = self.delays_by_view(plain), self.delays_by_view(metal)
                return {name: Extractions(plain[name], metal[name]) for name in plain}
        plain = self.cost(net, plain_cap_ff, series_ohm)
        metal = self.cost(net, plain_cap_ff + metal_cap_ff, series_ohm)
        return {name: Extractions(plain[name], metal[name]) for name in plain}

    def headroom(self, net):
        """Least remaining allowance (ns) for a slower and a faster net, by view."""
        return {name: budget.headroom(net) for name, budget in self.views.items()}

    def credit_ledger(self):
        """Entries that an edit's gain was credited to: view, check, endpoint, harm charged and gain credited (ns,
        the gain before the credit's factor)."""
        found = []
        for name, budget in sorted(self.views.items()):
            for number, gain in sorted(budget.gained.items()):
                check, owner = budget.owners[number]
                found.append([name, check, owner, round(budget.harmed.get(number, 0.0), 6), round(gain, 6)])
        return found

    def entries(self):
        """(view, check, endpoint pin, what is left in ns) of every endpoint entry; negative where overdrawn."""
        for name, budget in sorted(self.views.items()):
            for (check, owner), left in zip(budget.owners, budget.left):
                if not owner.startswith("net "):
                    yield name, check, owner, left


class Extractions(tuple):
    """Delay change of one edit as each extraction sees it: (plain, all metal), ns.

    Sign-off's extractor (OpenRCX) gives a via master's metal no capacitance
    and does not read fill, so in the plain extraction a second cut only
    lowers its net's resistance, while the copy with all the wafer's metal
    also sees its enclosure metal. The bars hold in both, so an edit is
    charged the larger harm of the two.
    """

    def __new__(cls, plain, metal):
        return super().__new__(cls, (plain, metal))

    @property
    def plain(self):
        return self[0]

    @property
    def metal(self):
        return self[1]


def _harm(check, role, delay, gap=0.0):
    """Slack lost at an endpoint when a net of the given role gets slower by delay.

    A net off the endpoint's worst path costs only what exceeds its path's
    lead (gap), and gains the endpoint nothing. A delay given for both
    extractions (``Extractions``) costs the larger harm of the two.
    """
    if isinstance(delay, tuple):
        return max(_harm(check, role, each, gap) for each in delay)
    if isinstance(delay, PinDelays):
        values = [delay.default, *delay.values()]
        return max(_harm(check, role, min(values), gap), _harm(check, role, max(values), gap))
    if role == "common":
        return 0.0
    if role == "branch":
        # Either sink may gain the whole change: charged whichever way it goes
        harm = abs(delay)
        return max(harm - gap, 0.0) if gap > 0 else harm
    if check == "setup":
        harm = delay if role in ("data", "launch") else -delay
    else:
        harm = -delay if role in ("data", "launch") else delay
    return max(harm - gap, 0.0) if gap > 0 else harm


def _pin_shift(delay, loads):
    """Shift of one side of a check: its loads on the net, each with its weight."""
    if not loads:
        return 0.0
    if isinstance(delay, PinDelays):
        return sum(weight * delay.get(load, delay.default) for load, weight in loads)
    return sum(weight for _, weight in loads) * delay


def _loads_label(loads):
    if not loads:
        return None
    if len(loads) == 1 and loads[0][1] == 1.0:
        return "/".join(loads[0][0])
    return f"mean arrival ({len(loads)} loads)"


def _clock_harm(check, terms, delay):
    """Slack a check loses when its clock pins move, with the term that loses most.

    Each term is (launch loads, capture loads, lead) of one of the check's
    listed paths: the net's load pins that its launch and capture clock pins
    sit behind, each with its weight (None where the net is not on that
    side). A mean arrival weighs each load by its share of the clock's
    registers. A scalar delay moves every load of the net alike.
    """
    if isinstance(delay, tuple):
        return max((_clock_harm(check, terms, each) for each in delay), key=lambda found: found[0])
    sign = 1.0 if check == "setup" else -1.0
    worst = (-math.inf, None)
    for term in terms:
        launch, capture, gap = term
        harm = sign * (_pin_shift(delay, launch) - _pin_shift(delay, capture))
        if gap > 0:
            harm = max(harm - gap, 0.0)
        if harm > worst[0]:
            worst = (harm, term)
    return worst


def _clock_gain(check, terms, delay):
    """Slack a check gains on its worst path when its clock pins move, where no listed path loses."""
    if isinstance(delay, tuple):
        return min(_clock_gain(check, terms, each) for each in delay)
    sign = 1.0 if check == "setup" else -1.0
    gain = 0.0
    for launch, capture, gap in terms:
        harm = sign * (_pin_shift(delay, launch) - _pin_shift(delay, capture))
        if gap > 0:
            if harm > gap:
                return 0.0
        else:
            gain = max(gain, -harm)
    return gain


class _ViewBudget:
    def __init__(self, view, share, clock_nets=frozenset(), floor=None):
        self.corner = view.corner
        # The bars are R0's. Where the steps plan against a later timing (R1,
        # after recovery), R0's view gives the worst slacks and each endpoint's
        # own floor, and the later view the slack that is spent.
        base_view = floor or view
        bar = share * view.period_ns
        band = view.band_ns
        worst = base_view.setup_worst_ns
        setup_floor = worst - bar if math.isfinite(worst) else -math.inf
        # Only a view whose worst setup slack lies in the band has a margin to keep
        critical = math.isfinite(worst) and worst < band
        setup_base = max(worst, 0.0) if critical else 0.0
        # An endpoint within the hold margin of the view's worst hold slack, or
        # failing hold in R0, gets no hold budget.
        hold_worst = base_view.hold_worst_ns
        hold_floor = (max(hold_worst, 0.0) if math.isfinite(hold_worst) else 0.0) + HOLD_MARGIN_NS
        # An endpoint that failed in R0 may go back down to its R0 slack, which
        # leaves TNS where R0 had it
        own_base = {}
        if floor is not None:
            for end in floor.endpoints:
                if math.isfinite(end.setup) and end.setup < setup_base:
                    own_base[end.pin] = end.setup
        # The share is split over the endpoints that could end under the base
        # by spending it: those within the share of the base. One further up
        # may spend down to the base, which moves neither WNS nor TNS.
        near = [end for end in view.endpoints
                if end.setup < band and end.setup - own_base.get(end.pin, setup_base) < bar]
        each = bar / len(near) if near else 0.0
        # Above a positive floor no endpoint can fail, so setup TNS cannot move
        # and each endpoint may spend part of the share. The rest is left for
        # fill, which is placed after the charged edits and is not charged.
        if setup_floor >= 0:
            each = CHARGED_SETUP_PART * bar
        self.left = []
        self.owners = []
        # Harm charged and gain credited by entry, for the report's measure of the credit
        self.harmed = collections.Counter()
        self.gained = collections.Counter()
        self.roles = {}
        self.clock_terms = {}
        # The loads that each clock pin sits behind, net by net, with their weight
        chains = {pin: {link[0]: (((link[1], link[2]), 1.0),) for link in reversed(chain)}
                  for pin, chain in (view.clock_pins or {}).items()}
        means = {}
        for pin, entry in (view.mean_references or {}).items():
            loads = {}
            for net, inst, term, share in entry.get("loads", ()):
                loads.setdefault(net, []).append(((inst, term), share))
            means[pin] = (entry.get("offset_ns", 0.0), {net: tuple(found) for net, found in loads.items()})
        for end in view.endpoints:
            for check in ("setup", "hold"):
                slack = end.setup if check == "setup" else end.hold
                if math.isinf(slack):
                    continue
                if check == "setup":
                    base = own_base.get(end.pin, setup_base)
                    part = each if slack - base < bar or setup_floor >= 0 else 0.0
                    allowance = min(max(slack - base, 0.0) + part, slack - setup_floor)
                else:
                    allowance = slack - hold_floor
                number = len(self.left)
                self.left.append(max(allowance, 0.0))
                self.owners.append((check, end.pin))
                on_pins = self._clock(number, check, end.clock_pins(check), chains, means)
                gaps = end.gaps(check)
                for net, role in end.nets(check).items():
                    if role != "data" and net in on_pins:
                        continue
                    self.roles.setdefault(net, []).append((number, check, role, gaps.get(net, 0.0)))
        # A clock net that the checks' clock pins sit behind is charged there alone
        for net, entry in view.nets.items():
            if net in self.roles or net in clock_nets:
                continue
            setup, hold = _slack(entry[0]), _slack(entry[1])
            for check, slack, floor in (("setup", setup, max(setup_floor, 0.0)), ("hold", hold, hold_floor)):
                if slack < view.limit(check):
                    number = len(self.left)
                    self.left.append(max(slack - floor, 0.0))
                    self.owners.append((check, f"net {net}"))
                    self.roles.setdefault(net, []).append((number, check, "data", 0.0))

    def _clock(self, number, check, pins, chains, means):
        """Charge a check's clock nets at its clock pins; the nets so charged.

        A reference picked by at_mean_arrival counts as the clock's mean
        arrival. Sign-off may pick another register near the mean on the
        edited block, at most as far from the mean on the other side, so the
        check's allowance loses twice the offset where such a step would
        cost it slack.
        """
        if pins is None or not chains:
            return set()
        launch_pins, capture, reference = pins

        def side(pin):
            if pin and pin == reference and pin in means:
                return means[pin][1]
            return chains.get(pin, {}) if pin else {}

        if reference in means:
            offset = means[reference][0]
            later = reference == capture
            step = 2 * max(offset if (check == "hold") != later else -offset, 0.0)
            self.left[number] = max(self.left[number] - step, 0.0)
        capture_loads = side(capture)
        covered = set(capture_loads)
        terms = {}
        for launch, gap in (launch_pins or {None: 0.0}).items():
            launch_loads = side(launch)
            covered |= set(launch_loads)
            for net in set(launch_loads) | set(capture_loads):
                first, second = launch_loads.get(net), capture_loads.get(net)
                # A net common to both sides up to the same load moves both alike
                if first != second:
                    terms.setdefault(net, []).append((first, second, gap))
        for net, found in terms.items():
            self.clock_terms.setdefault(net, []).append((number, check, tuple(found)))
        return covered

    def _costs(self, net, delay):
        for number, check, role, gap in self.roles.get(net, ()):
            harm = _harm(check, role, delay, gap)
            if harm > 0:
                yield number, harm
        for number, check, terms in self.clock_terms.get(net, ()):
            harm = _clock_harm(check, terms, delay)[0]
            if harm > 0:
                yield number, harm

    def _gains(self, net, delay):
        """Entries that an edit helps on their worst path, as both extractions see it, with the gain."""
        for number, check, role, gap in self.roles.get(net, ()):
            harm = _harm(check, role, delay, gap)
            if harm < 0:
                yield number, -harm
        for number, check, terms in self.clock_terms.get(net, ()):
            gain = _clock_gain(check, terms, delay)
            if gain > 0:
                yield number, gain

    def fits(self, net, delay):
        return all(self.left[number] >= harm for number, harm in self._costs(net, delay))

    def refusals(self, net, delay):
        """The budget entries that a delay change on a net would overdraw, most overdrawn first."""
        found = []
        for number, check, role, gap in self.roles.get(net, ()):
            harm = _harm(check, role, delay, gap)
            if harm > 0 and harm > self.left[number]:
                found.append({"check": check, "endpoint": self.owners[number][1], "role": role,
                              "harm_ns": harm, "left_ns": self.left[number]})
        for number, check, terms in self.clock_terms.get(net, ()):
            harm, term = _clock_harm(check, terms, delay)
            if harm > 0 and harm > self.left[number]:
                launch, capture, _ = term
                shifts = delay if isinstance(delay, tuple) else (delay,)
                found.append({"check": check, "endpoint": self.owners[number][1], "role": "clock pins",
                              "launch_load": _loads_label(launch), "capture_load": _loads_label(capture),
                              "launch_shift_ns": [_pin_shift(each, launch) for each in shifts],
                              "capture_shift_ns": [_pin_shift(each, capture) for each in shifts],
                              "harm_ns": harm, "left_ns": self.left[number]})
        return sorted(found, key=lambda entry: entry["left_ns"] - entry["harm_ns"])

    def charge(self, net, delay):
        for number, harm in self._costs(net, delay):
            self.left[number] -= harm
            self.harmed[number] += harm
        # A made edit that helps an entry gives part of its gain back to it, so
        # that the cuts which slow the worst hold endpoint's clock pins a little
        # can pair with those which help it. Only the worst path's gain counts,
        # in the extraction that sees less of it.
        for number, gain in self._gains(net, delay):
            self.left[number] += CREDIT_PART * gain
            self.gained[number] += gain

    def headroom(self, net):
        slower = faster = math.inf
        for number, check, role, gap in self.roles.get(net, ()):
            if _harm(check, role, 1.0) > 0:
                slower = min(slower, self.left[number] + gap)
            if _harm(check, role, -1.0) > 0:
                faster = min(faster, self.left[number] + gap)
        # A clock net moving all its loads alike
        for number, check, terms in self.clock_terms.get(net, ()):
            for launch, capture, gap in terms:
                sign = (1.0 if check == "setup" else -1.0) * (_pin_shift(1.0, launch) - _pin_shift(1.0, capture))
                if sign > 0:
                    slower = min(slower, self.left[number] + gap)
                elif sign < 0:
                    faster = min(faster, self.left[number] + gap)
        return slower, faster


# Views of a database: extraction and timing processes

# The kit ships one set of nominal OpenRCX rules. Sign-off spreads them by the
# kit's other rule sets, 12% up at maximum RC and 12% down at minimum RC.
RC_SPREAD = {"IHP_rcx_patterns.rules": {"max": 1.12, "min": 0.88}}


@dataclasses.dataclass
class Corner:
    name: str
    role: str
    liberty: list
    spef: str
    rcx_rules: str
    rc: str

    @property
    def cap_scale(self):
        return RC_SPREAD.get(pathlib.Path(self.rcx_rules).name, {}).get(self.rc, 1.0)


@dataclasses.dataclass
class Mode:
    name: str
    sdc: list
    vars: dict


def corners_of(settings):
    found = []
    for item in _get(settings, "corners", None) or _get(settings, "corner", None) or []:
        found.append(Corner(_get(item, "name"), _get(item, "role"), [str(path) for path in _get(item, "liberty")],
                            str(_get(item, "spef") or ""), str(_get(item, "rcx_rules") or ""),
                            _get(item, "rc") or ("max" if _get(item, "role") == "slow" else "min")))
    if not found:
        raise StepError("the settings name no corner")
    return found


def modes_of(settings):
    found = []
    for item in _get(settings, "modes", None) or _get(settings, "mode", None) or []:
        found.append(Mode(_get(item, "name"), [str(path) for path in _get(item, "sdc")],
                          {key: str(value) for key, value in (_get(item, "vars") or {}).items()}))
    if not found:
        raise StepError("the settings name no mode")
    return found


def cut_resistances(tech_lef):
    """Ohms of each cut layer as the technology LEF states them."""
    try:
        text = re.sub(r"#.*", "", pathlib.Path(tech_lef).read_text())
    except OSError as error:
        raise StepError(f"{tech_lef}: cannot read ({error})")
    found = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\b", body, re.M):
            stated = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)", body, re.M)
            if stated:
                found[name] = float(stated.group(1))
    return found


def run_script(script, arguments, folder, name, timeout=None, binary="openroad"):
    """Run a Tcl script of alruba_fin/odb with its arguments in a JSON file."""
    folder = pathlib.Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    argument_file = folder / f"{name}.args.json"
    argument_file.write_text(json.dumps(arguments, indent=1))
    log = folder / f"{name}.log"
    path = pathlib.Path(__file__).parent / "odb" / script
    environment = dict(os.environ, ALRUBA_ARGS=str(argument_file))
    with open(log, "w") as handle:
        try:
            done = subprocess.run([binary, "-exit", "-no_init", "-no_splash", str(path)], stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise StepError(f"{script} ({name}) timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        raise StepError(f"{script} ({name}) failed with status {done.returncode}, see {log}")
    return log


def _parallel(jobs, workers):
    """Run (function, args) pairs on threads; the first failure is raised after all have ended."""
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(workers, 1)) as pool:
        futures = [pool.submit(function, *args) for function, args in jobs]
        for future in futures:
            try:
                results.append(future.result())
            except Exception as error:  # noqa: BLE001 - collected and raised below
                results.append(error)
    for result in results:
        if isinstance(result, Exception):
            raise result
    return results


def _absolute(path):
    return str(pathlib.Path(path).resolve())


def extract(database, corner, spef, work, cut_ohms, fill="extracted", timeout=None):
    """SPEF of a database at a corner: fill is extracted (as it is), grounded (fill) or metal (fill and via metal)."""
    if not corner.rcx_rules:
        raise StepError(f"corner {corner.name} has no rcx_rules")
    if fill not in VIEWS.values():
        raise StepError(f"unknown extraction view {fill}")
    arguments = {"database": _absolute(database), "rules": corner.rcx_rules, "spef": _absolute(spef),
                 "cut_ohms": cut_ohms, "cap_scale": corner.cap_scale, "fill": fill}
    log = run_script("extract.tcl", arguments, work, f"extract-{corner.name}-{fill}", timeout)
    if fill == "metal" and not via_metal(log):
        raise StepError(f"extraction of {database} drew no via metal, see {log}")
    return spef


def via_metal(log):
    """Vias and pieces of enclosure metal that the all-metal view drew, from its log (None if absent)."""
    found = re.search(r"^via metal: (\d+) vias, (\d+) pieces off the wires, um2 by layer: (.*)$",
                      pathlib.Path(log).read_text(errors="replace"), re.M)
    if found is None:
        return None
    areas = {}
    for item in found.group(3).split(","):
        if item.strip():
            layer, area = item.split()
            areas[layer] = float(area)
    return {"vias": int(found.group(1)), "pieces": int(found.group(2)), "um2": areas}


def time_view(database, corner, mode, spef, output, work, root, band_fraction=SETUP_CRITICAL, derate=DERATE,
              timeout=None):
    arguments = {"database": _absolute(database), "liberty": corner.liberty,
                 "spef": _absolute(spef) if spef else "", "sdc": [_absolute(path) for path in mode.sdc],
                 "vars": mode.vars, "root": _absolute(root), "mode": mode.name,
                 "corner": corner.name, "view": view_name(mode, corner), "derate": derate,
                 "band_fraction": band_fraction, "paths_per_endpoint": PATHS_PER_ENDPOINT,
                 "output": _absolute(output)}
    output = pathlib.Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    run_script("timing.tcl", arguments, work, f"timing-{output.stem}", timeout)
    return View.load(output)


def view_name(mode, corner):
    return f"{mode.name}-{corner.name}"


def time_database(database, corners, modes, folder, work, root, spefs=None, cut_ohms=None, fill="extracted",
                  workers=4, timeout=None):
    """Time every view of a database into folder, with the given SPEF per corner or with our own extraction."""
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    if spefs is None:
        spefs = {corner.name: work / f"{corner.name}-{fill}.spef" for corner in corners}
        _parallel([(extract, (database, corner, spefs[corner.name], work, cut_ohms or {}, fill, timeout))
                   for corner in corners], workers)
    views = _parallel([(time_view, (database, corner, mode, spefs[corner.name],
                                    pathlib.Path(folder) / f"{view_name(mode, corner)}.json", work, root,
                                    SETUP_CRITICAL, DERATE, timeout))
                       for corner in corners for mode in modes], workers)
    return TimingViews({view.name: view for view in views})


# Guard

# Undo rounds. The last one, or the first in which the cost model finds
# nothing to undo, takes the edits off the timer's worst paths instead.
MAX_ROUNDS = 3
# A round whose timing took T seconds, with less than this many T left in the
# run, makes its undo the last one, so that the next timing is the final one.
LAST_TIMING_ROUNDS = 2.2


@dataclasses.dataclass
class Miss:
    """A view under the guard's target: for setup its bar less the margin, for hold R0 itself.

    ``verdict`` is set at the end of the guard: ``over`` where the judge would fail the view
    whatever the copies' difference, ``inside`` where it could go either way.
    """
    view: str
    check: str
    worst_ns: float
    worst_floor_ns: float
    tns_ns: float
    tns_floor_ns: float
    margin_ns: float = 0.0
    verdict: str = "miss"

    def report(self):
        return {"view": self.view, "check": self.check, "worst_ns": _finite(self.worst_ns),
                "worst_floor_ns": _finite(self.worst_floor_ns), "tns_ns": round(self.tns_ns, 6),
                "tns_floor_ns": round(self.tns_floor_ns, 6), "margin_ns": round(self.margin_ns, 6),
                "verdict": self.verdict}


def view_margins(base, share=BAR_SHARE):
    """The bar and the margin of each check of a view, ns."""
    bar = share * base.period_ns
    return {"setup": (bar, SETUP_MARGIN_PART * bar), "hold": (HOLD_TOLERANCE_NS, HOLD_MARGIN_NS)}


def _view_checks(baseline, current, share):
    for name, base in sorted(baseline.views.items()):
        if name not in current.views:
            raise StepError(f"view {name} was not timed")
        now = current.views[name]
        margins = view_margins(base, share)
        yield name, "setup", now.setup_worst_ns, base.setup_worst_ns, now.setup_tns_ns, base.setup_tns_ns, \
            margins["setup"]
        yield name, "hold", now.hold_worst_ns, base.hold_worst_ns, now.hold_tns_ns, base.hold_tns_ns, \
            margins["hold"]


def view_misses(baseline, current, share=BAR_SHARE):
    """Views under the guard's targets against the baseline.

    Setup aims at its bar less the margin by which the guard's copy and the
    judge's may differ. Hold aims at R0 itself, since an undo cannot make a
    view's worst hold endpoint better than it was.
    """
    misses = []
    for name, check, worst, before, tns, tns_before, (bar, margin) in _view_checks(baseline, current, share):
        aim = margin if check == "setup" else 0.0
        # TNS is never above zero, so its target is not either.
        floor, tns_floor = before - bar + aim, min(tns_before - bar + aim, 0.0)
        if worst < floor or tns < tns_floor:
            misses.append(Miss(name, check, worst, floor, tns, tns_floor, margin))
    return misses


def final_misses(baseline, current, share=BAR_SHARE):
    """Views that the judge would fail (``over``) or could fail (``inside`` the margin).

    The judge fails setup past its bar and hold on any loss against R0. The
    guard's copy may differ from the judge's by the margin, so a setup view
    passes only where it clears the bar by the margin. A hold view passes
    where it lost nothing. Either is over where it misses the bar by more than
    the margin.
    """
    found = []
    for name, check, worst, before, tns, tns_before, (bar, margin) in _view_checks(baseline, current, share):
        # A hold view that lost nothing passes: where the worst hold endpoint did not move in the guard's
        # copy, the judge's copy holds the same metal around it.
        clearance = margin if check == "setup" else 0.0
        clear = worst >= before - bar + clearance and tns >= min(tns_before - bar + clearance, 0.0)
        if clear:
            continue
        over = worst < before - bar - margin or tns < tns_before - bar - margin
        found.append(Miss(name, check, worst, before - bar, tns, min(tns_before - bar, 0.0), margin,
                          "over" if over else "inside"))
    return found


def merge_views(variants):
    """The worse of several timings of the same views, endpoint by endpoint."""
    variants = list(variants)
    if len(variants) == 1:
        return variants[0]
    merged = {}
    for name, first in variants[0].views.items():
        views = [variant.views[name] for variant in variants]
        nets = {}
        for view in views:
            for net, entry in view.nets.items():
                old = nets.get(net)
                if old is None:
                    nets[net] = list(entry)
                else:
                    old[0] = _lesser(old[0], entry[0])
                    old[1] = _lesser(old[1], entry[1])
                    old[2] = max(old[2] or 0.0, entry[2] or 0.0)
        ends = {}
        for view in views:
            for end in view.endpoints:
                old = ends.get(end.pin)
                if old is None:
                    ends[end.pin] = Endpoint(end.pin, end.setup, end.hold, dict(end.paths))
                    continue
                if end.setup < old.setup and "setup" in end.paths:
                    old.paths["setup"] = end.paths["setup"]
                if end.hold < old.hold and "hold" in end.paths:
                    old.paths["hold"] = end.paths["hold"]
                old.setup = min(old.setup, end.setup)
                old.hold = min(old.hold, end.hold)
        merged[name] = View(name, first.mode, first.corner, first.period_ns,
                            min(view.setup_wns_ns for view in views), min(view.setup_tns_ns for view in views),
                            min(view.hold_wns_ns for view in views), min(view.hold_tns_ns for view in views),
                            min(view.setup_worst_ns for view in views), min(view.hold_worst_ns for view in views),
                            first.band_ns, nets, [ends[pin] for pin in sorted(ends)],
                            min(view.setup_limit_ns for view in views), min(view.hold_limit_ns for view in views),
                            {pin: chain for view in views for pin, chain in (view.clock_pins or {}).items()},
                            first.mean_references)
    return TimingViews(merged)


def _lesser(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return min(a, b)


def _check_slack(end, check):
    return end.setup if check == "setup" else end.hold


# OpenRCX gives a via's enclosures no capacitance, so a stub's metal shows
# only in the all-metal view, where the guard times it.
def _seen_kinds():
    return ("fill", "diode", "jumper") + (("stub",) if VIA_METAL_EXTRACTED else ())


class _Harms:
    """Slack that each edit takes from each endpoint of one view and check, as extraction sees it."""

    def __init__(self, view, check, ends, edits, model, cap_factor):
        self.by_edit = {}
        corner = view.corner
        roles = {}
        for number, end in enumerate(ends):
            gaps = end.gaps(check)
            for net, role in end.nets(check).items():
                roles.setdefault(net, []).append((number, role, gaps.get(net, 0.0)))
        for edit in edits:
            harms = {}
            seen = edit.kind in _seen_kinds()
            for net in edit.nets():
                if net not in roles:
                    continue
                cap = edit.caps.get(net, 0.0) * cap_factor.get(net, 1.0) if seen else 0.0
                delay = model.delay(net, cap, edit.ohms.get(net, 0.0))[corner]
                for number, role, gap in roles[net]:
                    harms[number] = harms.get(number, 0.0) + _harm(check, role, delay, gap)
            if harms:
                self.by_edit[edit.key] = harms


def _cap_factors(baseline_view, current_view, edits):
    """Measured over estimated added capacitance of each edited net, at most one.

    A net that measures more than the model gives it has neighbours that the
    model did not place, and undoing the ones it did place will not recover
    the rest, so the ratio is not allowed to grow the edits' harm.
    """
    estimated = {}
    for edit in edits:
        if edit.kind not in _seen_kinds():
            continue
        for net, cap in edit.caps.items():
            estimated[net] = estimated.get(net, 0.0) + cap
    factors = {}
    for net, cap in estimated.items():
        before, after = baseline_view.nets.get(net), current_view.nets.get(net)
        if cap > 0 and before and after and before[2] is not None and after[2] is not None:
            factors[net] = min(max((after[2] - before[2]) / cap, 0.0), 1.0)
    return factors


def plan_undo(misses, baseline, current, edits, model, margin=0.2, recovery=1.0):
    """Edits to undo so that every missed view meets its bars again, by the cost model's estimate.

    Edits are ranked by their summed harm over the failing endpoints of the
    view. A setup miss undoes fill first, then stubs, then second cuts, and
    fill alone where the view's worst setup slack less the share is positive. A hold
    miss first undoes edits on the capture clock path of a failing endpoint and
    on the net where its launch and capture clock paths part, and never fill
    next to one of their data paths, which would speed the data up.
    """
    chosen = {}
    details = []
    for miss in misses:
        base, now = baseline[miss.view], current[miss.view]
        check = miss.check
        bar = GUARD_SHARE * base.period_ns
        beyond = margin * bar if check == "setup" else 1e-3
        goal_worst = miss.worst_floor_ns + beyond
        goal_tns = min(miss.tns_floor_ns + beyond, 0.0)
        ends = [end for end in now.endpoints if not math.isinf(_check_slack(end, check))]
        failing = [number for number, end in enumerate(ends)
                   if _check_slack(end, check) < max(0.0, goal_worst)]
        if not failing:
            details.append({**miss.report(), "undone": 0, "note": "no failing endpoint is listed"})
            continue
        failing_ends = [ends[number] for number in failing]
        candidates = [edit for edit in edits if edit.undoable and edit.key not in chosen]
        harms = _Harms(now, check, failing_ends, candidates + [e for e in edits if e.key in chosen],
                       model, _cap_factors(base, now, edits))
        base_slack = {end.pin: _check_slack(end, check) for end in base.endpoints}
        # Where the model claims more than the endpoints lost, its harms are
        # scaled down. They are never scaled up: what the model cannot place
        # is better met by undoing more of what it can.
        observed = sum(base_slack.get(end.pin, base.limit(check)) - _check_slack(end, check) for end in failing_ends)
        estimated = sum(harm for edit_harms in harms.by_edit.values() for harm in edit_harms.values())
        scale = min(max(observed / estimated, 0.5), 1.0) if estimated > 0 and observed > 0 else 1.0
        scale *= recovery
        slack = [_check_slack(end, check) for end in failing_ends]
        offset = miss.tns_ns - sum(min(value, 0.0) for value in slack)

        # Edits already chosen by another view count first
        for key, edit_harms in harms.by_edit.items():
            if key in chosen:
                for number, harm in edit_harms.items():
                    slack[number] += harm * scale

        clock_side = {net for end in failing_ends for net, role in end.nets(check).items()
                      if role in ("capture", "branch")}
        data_side = {net for end in failing_ends for net, role in end.nets(check).items()
                     if role in ("data", "launch")}
        # Above a positive floor the via step kept its cuts within half of the
        # share, while fill is not charged and a short window takes it back. A
        # setup miss there undoes fill only, and leaves cuts to the worst paths.
        fill_only = check == "setup" and base.setup_worst_ns - bar >= 0
        ranked = []
        for edit in candidates:
            if fill_only and edit.kind != "fill":
                continue
            edit_harms = harms.by_edit.get(edit.key)
            if not edit_harms:
                continue
            total = sum(edit_harms.values())
            if total <= 0:
                continue
            if check == "hold":
                if edit.kind == "fill" and edit.nets() & data_side:
                    continue
                rank = 0 if edit.nets() & clock_side else 1 + UNDO_ORDER[edit.kind]
            else:
                rank = UNDO_ORDER[edit.kind]
            ranked.append((rank, -total, edit.key, edit))
        ranked.sort(key=lambda item: item[:3])

        tns = offset + sum(min(value, 0.0) for value in slack)
        heap = [(value, number) for number, value in enumerate(slack)]
        heapq.heapify(heap)

        def met():
            while heap[0][0] != slack[heap[0][1]]:
                heapq.heappop(heap)
            return heap[0][0] >= goal_worst and tns >= goal_tns

        count = 0
        for _, _, key, edit in ranked:
            if met():
                break
            chosen[key] = edit
            count += 1
            for number, harm in harms.by_edit[key].items():
                old = slack[number]
                slack[number] = old + harm * scale
                tns += min(slack[number], 0.0) - min(old, 0.0)
                heapq.heappush(heap, (slack[number], number))
        details.append({**miss.report(), "failing_endpoints": len(failing_ends), "candidates": len(ranked),
                        "undone": count, "scale": round(scale, 3), "estimate_met": met()})
    return list(chosen.values()), details


def worst_path(end, check):
    """(net, role) pairs of an endpoint's worst path as the timer reported it, or None.

    The timer names each net data, launch or capture. A clock net on both
    sides is common, apart from the last one from the source, where the
    capture clock leaves the launch clock: that one is the branch.
    """
    listed = (end.paths.get(check) or {}).get("worst")
    if not listed:
        return None
    launch = [name for name, role in listed if role == "launch"]
    capture = {name for name, role in listed if role == "capture"}
    shared = [name for name in launch if name in capture]
    branch = shared[-1] if shared else None
    found = []
    for name, role in listed:
        if name in capture and name in launch:
            role = "branch" if name == branch else "common"
        if (name, role) not in found:
            found.append((name, role))
    return found


# Slack gained at an endpoint for each unit of delay taken off a net of a role
ROLE_GAIN = {"setup": {"data": 1, "launch": 1, "capture": -1},
             "hold": {"data": -1, "launch": -1, "capture": 1}}


def removal_gain(check, role, kind):
    """Sign of the slack change when an edit is taken off a net of a role: 1, -1, 0 (either way) or None.

    Fill slows its net and a second cut speeds it up. A stub's enclosures add
    capacitance only where the guard extracts via metal, so a stub counts as
    a cut unless VIA_METAL_EXTRACTED is set, and then it can go either way.
    An edit on the branch net reaches one side only, and we cannot tell which.
    """
    if role not in ("data", "launch", "capture", "branch") or kind not in UNDO_ORDER:
        return None
    if role == "branch" or (kind == "stub" and VIA_METAL_EXTRACTED):
        return 0
    return ROLE_GAIN[check][role] * (1 if kind == "fill" else -1)


def _failing_ends(miss, baseline, current):
    """Endpoints of a missed view under zero, or under the floor where it is positive, that lost slack."""
    check = miss.check
    base = baseline[miss.view]
    before = {end.pin: _check_slack(end, check) for end in base.endpoints}
    limit = max(miss.worst_floor_ns, 0.0)
    found = []
    for end in current[miss.view].endpoints:
        slack = _check_slack(end, check)
        if slack < limit and slack < before.get(end.pin, base.limit(check)) - HOLD_TOLERANCE_NS:
            found.append((end, slack, before.get(end.pin)))
    return found


def _worst_path_nets(misses, baseline, current):
    nets = set()
    for miss in misses:
        for end, _, _ in _failing_ends(miss, baseline, current):
            nets.update(name for name, _ in worst_path(end, miss.check) or ())
    return nets


def _stub_gain(check, role, edit, net, model, corner, plain=False):
    """Sign of a stub's removal by the cost model: its cut speeds the net and its enclosure metal slows it.

    Where the endpoint fails in the plain extraction, which sees no enclosure
    metal, the stub is only its cut, which speeds its net.
    """
    if role not in ROLE_GAIN[check]:
        return 0
    if plain:
        return -ROLE_GAIN[check][role]
    if model is None:
        return 0
    delay = model.delay(net, edit.caps.get(net, 0.0), edit.ohms.get(net, 0.0)).get(corner, 0.0)
    if abs(delay) < 1e-7:
        return 0
    return ROLE_GAIN[check][role] * (1 if delay > 0 else -1)


def _fails_plain(variants, baseline, view, check, pin):
    """Whether an endpoint is at least as bad in the plain extraction as in the all-metal copy,
    measured as slack lost against R0 in each."""
    if not variants or "extracted" not in variants or len(variants) < 2:
        return False
    losses = {}
    for name, views in variants.items():
        if view not in views.views:
            continue
        now = {end.pin: _check_slack(end, check) for end in views[view].endpoints}.get(pin)
        base = baseline.get(name) if isinstance(baseline, dict) else None
        before = None
        if base is not None and view in base.views:
            before = {end.pin: _check_slack(end, check) for end in base[view].endpoints}.get(pin)
        if now is not None:
            losses[name] = now - (before if before is not None else 0.0)
    plain = losses.get("extracted")
    return plain is not None and all(plain <= other for other in losses.values())


def plan_path_undo(misses, baseline, current, edits, model=None, variants=None, baselines=None):
    """Edits on the worst timed paths of the failing endpoints whose removal helps their check.

    An edit is undone when taking it off helps a failing check (or may, on a
    branch net) and hurts none. A hold miss thus never takes fill off its
    data path, and never a second cut off its capture clock. ``variants``
    and ``baselines`` hold the round's and R0's timing in each extraction; a
    stub on an endpoint that loses most in the plain extraction counts as its
    cut alone. Returns the edits and the round's record: the endpoints with
    their path nets, each undone edit with its reason, and the edits left on
    the paths.
    """
    by_net = {}
    for edit in edits:
        if edit.undoable:
            for net in sorted(edit.nets()):
                by_net.setdefault(net, []).append(edit)
    helps = {}
    hurts = {}
    endpoints = []
    for miss in misses:
        check = miss.check
        for end, slack, before in _failing_ends(miss, baseline, current):
            path = worst_path(end, check)
            endpoints.append({"view": miss.view, "check": check, "endpoint": end.pin,
                              "slack_ns": round(slack, 6), "baseline_ns": _finite(before),
                              "path": [list(pair) for pair in path] if path is not None else "not recorded"})
            plain = _fails_plain(variants, baselines, miss.view, check, end.pin)
            for net, role in path or ():
                for edit in by_net.get(net, ()):
                    gain = removal_gain(check, role, edit.kind)
                    if gain is None:
                        continue
                    # A stub goes the way the model says its net moved, where it can tell
                    if gain == 0 and edit.kind == "stub":
                        gain = _stub_gain(check, role, edit, net, model, baseline[miss.view].corner, plain)
                    reason = {"view": miss.view, "check": check, "endpoint": end.pin, "net": net, "role": role}
                    (hurts if gain < 0 else helps).setdefault(edit.key, []).append(reason)
    undo = [edit for edit in edits if edit.key in helps and edit.key not in hurts]
    undone = [{"kind": edit.kind, "record": edit.record, "part": edit.part, **helps[edit.key][0],
               "reasons": len(helps[edit.key])} for edit in undo]
    left = {}
    kinds = {edit.key: edit.kind for edit in edits}
    for key, reasons in hurts.items():
        label = (reasons[0]["check"], reasons[0]["role"], kinds[key])
        left[label] = left.get(label, 0) + 1
    kept = [{"check": check, "role": role, "kind": kind, "edits": count,
             "reason": "taking it off would cost a failing check slack"}
            for (check, role, kind), count in sorted(left.items())]
    return undo, {"endpoints": endpoints, "undone_edits": undone, "left_in_place": kept}


def _nothing_to_undo(record):
    endpoints = record["endpoints"]
    if not endpoints:
        return "no failing endpoint lost slack against the baseline"
    missing = sum(1 for entry in endpoints if entry["path"] == "not recorded")
    if missing == len(endpoints):
        return "the timing views record no worst path for the failing endpoints"
    return "no edit on the failing endpoints' worst paths helps their check"


def apply_undo(records, undo):
    """The change list without the undone edits; fill records lose only the undone rectangles."""
    drop = {edit.record for edit in undo if edit.part is None}
    parts = {}
    for edit in undo:
        if edit.part is not None:
            parts.setdefault(edit.record, set()).add(edit.part)
    kept = []
    for index, record in enumerate(records):
        if index in drop:
            continue
        if index in parts:
            rects = [rect for part, rect in enumerate(record["rects"]) if part not in parts[index]]
            if not rects:
                continue
            record = dict(record, rects=rects)
        kept.append(record)
    return kept


def tns_by_kind(baseline, current, edits, model):
    """Setup TNS change of each view, shared out over the kinds of edit on each endpoint's paths.

    An endpoint's loss goes to the kinds that the model says slowed it, its
    gain to those that sped it up, and the rest is unexplained.
    """
    result = {}
    for name, base in sorted(baseline.views.items()):
        now = current[name]
        base_slack = {end.pin: end.setup for end in base.endpoints}
        ends = [end for end in now.endpoints if min(end.setup, base_slack.get(end.pin, 0.0)) < 0]
        harms = _Harms(now, "setup", ends, edits, model, _cap_factors(base, now, edits))
        kinds = {edit.key: edit.kind for edit in edits}
        by_end = {}
        for key, edit_harms in harms.by_edit.items():
            for number, harm in edit_harms.items():
                shares = by_end.setdefault(number, {})
                shares[kinds[key]] = shares.get(kinds[key], 0.0) + harm
        totals = {}
        for number, end in enumerate(ends):
            lost = min(end.setup, 0.0) - min(base_slack.get(end.pin, 0.0), 0.0)
            if lost == 0:
                continue
            sign = 1.0 if lost < 0 else -1.0
            shares = {kind: harm * sign for kind, harm in by_end.get(number, {}).items() if harm * sign > 0}
            whole = sum(shares.values())
            if not whole:
                shares, whole = {"unexplained": 1.0}, 1.0
            for kind, share in shares.items():
                totals[kind] = totals.get(kind, 0.0) + lost * share / whole
        result[name] = {"measured_ns": round(now.setup_tns_ns - base.setup_tns_ns, 6),
                        **{kind: round(value, 6) for kind, value in sorted(totals.items())}}
    return result


def _edit_counts(edits):
    counts = {}
    for edit in edits:
        counts[edit.kind] = counts.get(edit.kind, 0) + 1
    return counts


def _interesting_nets(current, misses=None):
    """Nets on the recorded paths of the endpoints that fail a missed view, or of every negative endpoint."""
    nets = set()
    checks = [(miss.view, miss.check, max(miss.worst_floor_ns, 0.0)) for miss in misses] if misses is not None \
        else [(name, check, 0.0) for name in current.views for check in ("setup", "hold")]
    for name, check, limit in checks:
        for end in current[name].endpoints:
            if _check_slack(end, check) < limit:
                nets.update(end.nets(check))
    return nets


def _settings_value(settings, *names):
    for name in names:
        value = _get(settings, name)
        if value is not None:
            return value
    return None


def _root(settings, modes):
    """Folder the SDC files are sourced from: the settings file's, else the first SDC's."""
    root = _settings_value(settings, "root", "folder")
    if root is None:
        path = _settings_value(settings, "path", "source")
        sdc = [file for mode in modes for file in mode.sdc]
        root = pathlib.Path(path).parent if path else pathlib.Path(sdc[0]).parent if sdc else pathlib.Path.cwd()
    return pathlib.Path(root)


def _timing_folder(context):
    """The run's timing/ folder, where the views of every round are kept."""
    folder = getattr(context, "timing_folder", None)
    return pathlib.Path(folder) if folder else pathlib.Path(context.workdir) / "timing"


def _inputs(context):
    settings = context.settings
    corners, modes = corners_of(settings), modes_of(settings)
    tech_lef = _settings_value(settings, "tech_lef")
    block = _get(settings, "block")
    if tech_lef is None and block is not None:
        tech_lef = _get(block, "tech_lef")
    if not tech_lef:
        raise StepError("the settings give no tech_lef, so the cut resistances are unknown")
    database = _settings_value(settings, "database") or (_get(block, "database") if block is not None else None)
    # One openroad process a view, two variants at most, within the machine's cores
    workers = min(2 * len(corners) * len(modes), os.cpu_count() or 4, 8,
                  _settings_value(settings, "workers") or 8)
    return corners, modes, cut_resistances(tech_lef), database, int(workers)


def time_reference(context):
    """Time R0 in every view with its own SPEF (the reference), and with our extraction (the guard's baseline).

    Both go under the run's timing folder, as reference/ and r0/.
    """
    corners, modes, cut_ohms, database, workers = _inputs(context)
    if not database:
        raise StepError("the settings name no database")
    missing = [corner.name for corner in corners if not corner.spef]
    if missing:
        raise StepError(f"corner {missing[0]} has no SPEF for the reference timing")
    folder = _timing_folder(context)
    work = pathlib.Path(context.workdir) / "timing"
    root = _root(context.settings, modes)
    spefs = {corner.name: corner.spef for corner in corners}
    jobs = [(folder / "reference", work / "reference", spefs, "extracted"),
            (folder / "r0", work / "r0", None, "extracted")]
    # The guard's baseline in the all-metal view is timed here too, beside the others
    steps = getattr(context.settings, "steps", None) or []
    if "guard" in steps and _metal_view_needed(bool(_get(context.snapshot, "fills"))):
        jobs.append((folder / "r0-metal", work / "r0-metal", None, VIEWS[ALL_METAL]))
    share = max(workers // len(jobs), 1)
    timed = _parallel([(time_database, (database, corners, modes, target, scratch, root, given, cut_ohms, view,
                                        share, _timeout(context)))
                       for target, scratch, given, view in jobs], len(jobs))
    return timed[0]


def planning_views(context):
    """R0's views as the steps plan against them: the reference, with R0 in the all-metal view merged in.

    The bars hold in the plain extraction and in the all-metal view alike,
    and R0 may fail setup in the all-metal view where its plain extraction
    passes. An endpoint that fails there adds every picosecond it loses to
    TNS, so the budget must know it, whatever its plain slack. The all-metal
    timing of R0 is the guard's baseline, timed beside the reference.
    """
    reference = context.reference
    if not isinstance(reference, TimingViews):
        return reference
    folder = _timing_folder(context) / "r0-metal"
    if not (folder.is_dir() and any(folder.glob("*.json"))):
        return reference
    metal = TimingViews.load(folder)
    if set(metal.views) != set(reference.views):
        raise StepError(f"{folder}: R0's all-metal timing has views {sorted(metal.views)}, "
                        f"the reference {sorted(reference.views)}")
    return merge_views([reference, metal])


def run_budget(context, model):
    """The run's one endpoint budget, on the planning views, charged by each step in turn.

    Each step brings its own cost model, built on its snapshot; what the
    earlier steps charged stays charged.
    """
    budget = getattr(context, "budget", None)
    if budget is None:
        views = getattr(context, "planning", None) or context.reference
        if not isinstance(views, TimingViews):
            raise StepError("the run has no reference timing for the budget")
        budget = Budget(views, model, floors=getattr(context, "floors", None))
        try:
            context.budget = budget
        except AttributeError:
            pass
    budget.model = model
    return budget


# A timing process that starts after the run's limit must still finish, since
# the guard always times the edits. At full size on a loaded machine one
# extraction and timing took about 6 minutes.
TIMING_TIMEOUT_FLOOR_S = 1200


def _timeout(context):
    left = context.seconds_left() if hasattr(context, "seconds_left") else None
    return max(int(left), TIMING_TIMEOUT_FLOOR_S) if left is not None else None


def _baseline(context, corners, modes, cut_ohms, database, workers):
    """R0 as the guard times the edited block, in the same views."""
    folder = _timing_folder(context) / "r0"
    fills = bool(_get(context.snapshot, "fills"))
    if folder.is_dir() and any(folder.glob("*.json")):
        variants = {"extracted": TimingViews.load(folder)}
        if _metal_view_needed(fills):
            metal = folder.with_name("r0-metal")
            variants[ALL_METAL] = (TimingViews.load(metal) if metal.is_dir() and any(metal.glob("*.json")) else
                                   time_database(database, corners, modes, metal,
                                                 pathlib.Path(context.workdir) / "r0-metal",
                                                 _root(context.settings, modes), None, cut_ohms, VIEWS[ALL_METAL],
                                                 workers, _timeout(context)))
        return merge_views(variants.values()), variants
    variants = _time_round(database, corners, modes, folder, pathlib.Path(context.workdir) / "r0",
                           _root(context.settings, modes), cut_ohms, fills, workers, _timeout(context))
    return merge_views(variants.values()), variants


def _metal_view_needed(fills):
    return VIA_METAL_EXTRACTED or (fills and not EXTRACTOR_READS_FILL)


def _time_round(database, corners, modes, folder, work, root, cut_ohms, fills, workers, timeout):
    """Time a database as extracted and in the all-metal view (fill grounded, via metal as net wiring)."""
    variants = {"extracted": (folder, work, VIEWS["extracted"])}
    if _metal_view_needed(fills):
        variants[ALL_METAL] = (folder.with_name(folder.name + "-metal"), work.with_name(work.name + "-metal"),
                               VIEWS[ALL_METAL])
    share = max(workers // len(variants), 1)
    timed = _parallel([(time_database, (database, corners, modes, target, scratch, root, None, cut_ohms, fill,
                                        share, timeout))
                       for target, scratch, fill in variants.values()], len(variants))
    return dict(zip(variants, timed))


def _refill(context, before, records, undo, kept_away, failing=()):
    """Fill the windows that lost fill again, away from every net that has lost fill in the guard
    and from the nets on the paths of this round's failing endpoints.

    ``before`` is the change list that the undo was planned on, and
    ``kept_away`` gathers the nets over the rounds.
    """
    taken = [edit for edit in undo if edit.kind == "fill"]
    if not taken:
        return records, None
    removed = {}
    for edit in taken:
        record = before[edit.record]
        removed.setdefault(record["layer"], []).append(list(record["rects"][edit.part]))
    for edit in taken:
        kept_away.update(edit.nets())
    if not _get(context.settings, "cell_gds"):
        return records, {"refilled": False, "reason": "the settings give no cell GDS, so density is not measured"}
    from . import fill

    # New tiles beside another failing path would only move the miss there
    return fill.refill(context, records, kept_away | set(failing), removed)


def guard(context):
    """Extract and time the edited block, and undo edits where a view misses the guard's bars.

    The first rounds undo by the cost model. The last round, or the first in
    which the model has nothing to undo, takes edits off the worst timed
    paths of the failing endpoints, and the block is timed once more.
    """
    started = time.monotonic()
    corners, modes, cut_ohms, database, workers = _inputs(context)
    writer = getattr(context, "scratch_database", None)
    if writer is None:
        raise StepError("the run gives the guard no scratch database writer")
    folder = _timing_folder(context)
    work = pathlib.Path(context.workdir)
    root = _root(context.settings, modes)
    baseline, baselines = _baseline(context, corners, modes, cut_ohms, database, workers)
    reference = context.reference if isinstance(context.reference, TimingViews) else baseline
    model = CostModel({corner.name: corner.liberty for corner in corners}, context.snapshot, reference)
    records = list(context.records)
    rounds = []
    current = None
    undone_total = {}
    kept_away = set()
    refill = None
    path_round = None
    last = None
    for number in range(1, MAX_ROUNDS + 2):
        round_started = time.monotonic()
        # Every undo is timed, past the run's limit if need be: the guard writes
        # no layout that it has not timed.
        name = f"round{number}"
        database_now = writer(records, work / name)
        fills = any(record.get("record") == "fill" for record in records) or bool(_get(context.snapshot, "fills"))
        variants = _time_round(database_now, corners, modes, folder / name, work / name, root, cut_ohms, fills,
                               workers, _timeout(context))
        current = merge_views(variants.values())
        misses = view_misses(baseline, current)
        entry = {"round": number, "views": {variant: views.summary() for variant, views in variants.items()},
                 "misses": [miss.report() for miss in misses]}
        rounds.append(entry)
        last = time.monotonic() - round_started
        if not misses or path_round is not None:
            if misses:
                entry["stopped"] = "still over after the worst-path round"
            entry["seconds"] = round(last, 1)
            break
        interesting = _interesting_nets(current, misses) | _worst_path_nets(misses, baseline, current)
        edits = record_edits(records, context.snapshot, model, interesting)
        undo = []
        # Where the run's limit leaves time for one more timing only, this
        # round's undo is the last: the cost model's plan and the worst paths' together.
        final = number < MAX_ROUNDS and context.seconds_left() < LAST_TIMING_ROUNDS * last
        if number < MAX_ROUNDS:
            # An undo recovers less than the model claims for it, since the
            # endpoints' next paths take over, so we plan for three quarters.
            undo, details = plan_undo(misses, baseline, current, edits, model, margin=0.25 * number,
                                      recovery=0.75)
            entry["undo_by"] = "cost model"
            entry["plan"] = details
        if not undo or final:
            path_round = number
            by_paths, entry["worst_paths"] = plan_path_undo(misses, baseline, current, edits, model, variants,
                                                            baselines)
            chosen = {edit.key for edit in undo}
            undo = undo + [edit for edit in by_paths if edit.key not in chosen]
            entry["undo_by"] = ("cost model and worst paths, as the run's limit leaves one more timing" if final
                                else "worst paths")
        entry["undone"] = _edit_counts(undo)
        for kind, count in entry["undone"].items():
            undone_total[kind] = undone_total.get(kind, 0) + count
        if not undo:
            entry["stopped"] = _nothing_to_undo(entry["worst_paths"])
            entry["seconds"] = round(time.monotonic() - round_started, 1)
            break
        before = records
        records = apply_undo(records, undo)
        records, filled = _refill(context, before, records, undo, kept_away, interesting)
        if filled:
            entry["refill"] = refill = filled
        entry["seconds"] = round(time.monotonic() - round_started, 1)
        last = time.monotonic() - round_started
    report = {"rounds": rounds, "undone": undone_total, "views": {}, "worst_path_round": path_round,
              "fill_seen_by_extractor": EXTRACTOR_READS_FILL}
    if refill is not None:
        report["density_after_refill"] = refill.get("violations", refill.get("reason"))
    if current is not None:
        final_edits = record_edits(records, context.snapshot, model, _interesting_nets(current))
        report["tns_change_by_kind"] = tns_by_kind(baseline, current, final_edits, model)
        final = final_misses(baseline, current)
        report["still_over"] = [miss.report() for miss in final if miss.verdict == "over"]
        report["inside_margin"] = [miss.report() for miss in final if miss.verdict == "inside"]
        report["margins"] = {name: {check: {"bar_ns": round(bar, 6), "margin_ns": round(margin, 6)}
                                    for check, (bar, margin) in view_margins(baseline[name]).items()}
                             for name in sorted(baseline.views)}
        for name in sorted(baseline.views):
            report["views"][name] = {"reference": reference[name].summary() if name in reference.views else None,
                                     "baseline": baseline[name].summary(), "final": current[name].summary()}
    report["cost_model_fallbacks"] = model.fallbacks
    return StepResult(records=records, report=report, seconds=time.monotonic() - started)
