"""Second cuts for single vias, chosen jointly with CP-SAT."""

import concurrent.futures
import contextlib
import dataclasses
import fnmatch
import gc
import math
import multiprocessing
import time
import zlib

from . import changes
from .context import StepError, StepResult
from .geometry import GridIndex, Rect, bbox, contains, distance_squared, gaps, subtract
from .rules import RuleEngine, array_clusters, new_array_breaches, polygon_region, region_of

DIRECTIONS = {"E": (1, 0), "W": (-1, 0), "N": (0, 1), "S": (0, -1)}
EDITABLE_TYPES = ("SIGNAL", "CLOCK")
LOCKED_WIRES = ("FIXED", "COVER")

# Stub metal is weighed in hundredths of a square micron
STUB_UNIT = 10000
ANTENNA_SCALE = 10 ** 6
ARRAY_ROUNDS = 20

TIE_RANGE = 1 << 16

# A longer step for a via whose second cut has no legal site at the pitch.
# At 0.48 um the two cuts are 0.29 um apart, adjacent but not too close for
# the ADJACENTCUTS rule, which frees vias in rows of cuts 0.48 um apart.
RESCUE_STEPS = (480,)

# Deterministic time limit of CP-SAT on one model, in its own work units.
# On a busy machine a unit took up to eight seconds of wall time.
SOLVER_TIME = 1.0

# Components of up to BATCH_PART candidates are solved together, about
# BATCH_SIZE candidates to a model, which saves the setup of a model for each
BATCH_PART = 24
BATCH_SIZE = 400


def path_wire_type(operations, index):
    """Wire type of the path that holds the operation at index."""
    for position in range(index, -1, -1):
        if operations[position][0] in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            return operations[position][-1]
    return None


def _get(item, key, default=None):
    if isinstance(item, dict):
        return item.get(key, default)
    return getattr(item, key, default)


def _records(collection):
    """Records of a snapshot table, whether listed or keyed by name."""
    if collection is None:
        return []
    if isinstance(collection, dict):
        return list(collection.values())
    return list(collection)


def setting(settings, name, default=None):
    """A value of the block settings, flat or under [edit]."""
    for holder in (settings, _get(settings, "edit")):
        if holder is None:
            continue
        value = _get(holder, name)
        if value is not None:
            return value
    return default


# Single vias and their candidates

@dataclasses.dataclass(eq=False, slots=True)
class SingleVia:
    number: int
    net: str
    net_type: str
    name: str
    x: int
    y: int
    op: int
    cut_layer: str
    bottom: str
    top: str
    cut: Rect
    pads: dict

    def label(self):
        return {"net": self.net, "at": [self.x, self.y], "cut_layer": self.cut_layer, "via": self.name}


@dataclasses.dataclass(eq=False, slots=True)
class Candidate:
    number: int
    via: SingleVia
    direction: str
    offset: tuple
    rank: int
    cut: Rect
    pads: dict
    added: list
    pitch: int = 0
    style: str = ""
    stub: dict = dataclasses.field(default_factory=dict)
    on_track: dict = dataclasses.field(default_factory=dict)
    adjacent: tuple = ()
    close: tuple = ()
    crowd: int = 0
    tie: int = 0

    @property
    def stub_area(self):
        return sum(self.stub.values())

    @property
    def stub_units(self):
        return -(-self.stub_area // STUB_UNIT)

    def label(self):
        return dict(self.via.label(), direction=self.direction)

    def new_via(self):
        """Name and relative shapes of the double-cut via."""
        via = self.via
        dx, dy = self.offset
        name = f"{via.name}_2{self.direction}"
        if abs(dx) + abs(dy) != self.pitch:
            name += str(abs(dx) + abs(dy))
        if self.style:
            name += f"_{self.style}"
        shapes = [[via.bottom, *rect.shifted(-via.x, -via.y)] for rect in self.pads[via.bottom]]
        shapes.append([via.cut_layer, *via.cut.shifted(-via.x, -via.y)])
        shapes.append([via.cut_layer, *self.cut.shifted(-via.x, -via.y)])
        shapes += [[via.top, *rect.shifted(-via.x, -via.y)] for rect in self.pads[via.top]]
        return name, shapes

    def key(self):
        """Direction, the offset where it is not the pitch, and the pad style."""
        step = abs(self.offset[0]) + abs(self.offset[1])
        return self.direction + (str(step) if step != self.pitch else "") + (f"_{self.style}" if self.style else "")

    def shapes(self):
        return [[self.via.cut_layer, *self.cut]] + [[layer, *rect] for layer, rect in self.added]


@dataclasses.dataclass(eq=False, slots=True)
class Refused:
    """A candidate that breaks a rule alone, kept for the report without its shapes."""

    number: int
    via: SingleVia
    direction: str
    offset: tuple
    rank: int
    pitch: int
    style: str

    key = Candidate.key
    label = Candidate.label


def dont_touch_patterns(settings):
    patterns = setting(settings, "dont_touch", []) or []
    if isinstance(patterns, str):
        patterns = [patterns]
    return list(patterns)


def _shape_of(definition, kit):
    """Cut and pads of a via definition relative to its origin, or the reason it cannot be doubled."""
    cut_layer = _get(definition, "cut_layer")
    bottom, top = _get(definition, "bottom"), _get(definition, "top")
    if not kit.has_cut(cut_layer):
        return None, f"no kit rules for {cut_layer}"
    per_layer = {}
    for layer, *rect in _get(definition, "shapes"):
        per_layer.setdefault(layer, []).append(Rect(*rect))
    if any(len(per_layer.get(layer, ())) != 1 for layer in (cut_layer, bottom, top)):
        return None, "via shape is not one rectangle per layer"
    return (cut_layer, bottom, top, per_layer[cut_layer][0], per_layer[bottom][0], per_layer[top][0]), None


def single_vias(snapshot, settings, kit):
    """Single vias of editable nets in coordinate order, and those left alone with their reason."""
    patterns = dont_touch_patterns(settings)
    definitions = _get(snapshot, "vias") or {}
    shapes_of = {}
    found, skipped = [], []
    for net in sorted(_records(_get(snapshot, "nets")), key=lambda item: _get(item, "name")):
        name = _get(net, "name")
        net_type = _get(net, "type")
        if _get(net, "special") or net_type not in EDITABLE_TYPES:
            continue
        reason = None
        if _get(net, "dont_touch") or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            reason = "dont-touch"
        elif _get(net, "wire_type") in LOCKED_WIRES:
            reason = f"{_get(net, 'wire_type')} wiring"
        wire = _get(net, "wire") or []
        for entry in _get(net, "vias") or ():
            if _get(entry, "cuts") != 1:
                continue
            via_name = _get(entry, "name")
            if via_name not in shapes_of:
                definition = definitions.get(via_name)
                if definition is None:
                    raise StepError(f"net {name}: via {via_name} is not in the snapshot's via list")
                shapes_of[via_name] = _shape_of(definition, kit)
            shape, via_reason = shapes_of[via_name]
            op = _get(entry, "op")
            x, y = _get(entry, "x"), _get(entry, "y")
            if reason:
                via_reason = reason
            elif via_reason is None and wire and op is not None and path_wire_type(wire, op) in LOCKED_WIRES:
                via_reason = f"{path_wire_type(wire, op)} wiring"
            if shape is None:
                definition = definitions[via_name]
                single = SingleVia(0, name, net_type, via_name, x, y, op, _get(definition, "cut_layer"),
                                   _get(definition, "bottom"), _get(definition, "top"), Rect(x, y, x, y), {})
            else:
                cut_layer, bottom, top, cut, below, above = shape
                single = SingleVia(0, name, net_type, via_name, x, y, op, cut_layer, bottom, top,
                                   cut.shifted(x, y), {bottom: below.shifted(x, y), top: above.shifted(x, y)})
            (skipped if via_reason else found).append((single, via_reason))
    found.sort(key=lambda item: (item[0].x, item[0].y, item[0].cut_layer, item[0].net, item[0].op))
    skipped.sort(key=lambda item: (item[0].x, item[0].y, item[0].cut_layer, item[0].net, item[0].op))
    vias = []
    for number, (single, _) in enumerate(found):
        single.number = number
        vias.append(single)
    return vias, skipped


def _grow(pad, dx, dy):
    """The pad stretched to cover its copy shifted by (dx, dy), and the metal that adds."""
    if dy == 0 and dx > 0:
        return Rect(pad.x1, pad.y1, pad.x2 + dx, pad.y2), [Rect(pad.x2, pad.y1, pad.x2 + dx, pad.y2)]
    if dy == 0 and dx < 0:
        return Rect(pad.x1 + dx, pad.y1, pad.x2, pad.y2), [Rect(pad.x1 + dx, pad.y1, pad.x1, pad.y2)]
    if dx == 0 and dy > 0:
        return Rect(pad.x1, pad.y1, pad.x2, pad.y2 + dy), [Rect(pad.x1, pad.y2, pad.x2, pad.y2 + dy)]
    if dx == 0 and dy < 0:
        return Rect(pad.x1, pad.y1 + dy, pad.x2, pad.y2), [Rect(pad.x1, pad.y1 + dy, pad.x2, pad.y1)]
    grown = bbox(pad, pad.shifted(dx, dy))
    return grown, subtract(grown, pad)


def _bar(cut, second, side, endcap, along_x):
    """Smallest pad over both cuts with its endcaps at the ends of the pair."""
    both = bbox(cut, second)
    if along_x:
        return Rect(both.x1 - endcap, both.y1 - side, both.x2 + endcap, both.y2 + side)
    return Rect(both.x1 - side, both.y1 - endcap, both.x2 + side, both.y2 + endcap)


def _wide(cut, second, side, endcap, along_x):
    """Shortest pad over both cuts, with its endcaps along the sides of the pair."""
    return _bar(cut, second, side, endcap, not along_x)


def candidates(via, kit, offsets=None):
    """Second-cut candidates of a via: the four directions at the cut pitch, E W N S.

    Both pads become the bounding box of the old pad and the old pad shifted
    with the cut, which is the shape of the kit's own double-cut vias.
    Further offsets (dx, dy, direction) may be given for wider searches.
    """
    pitch = kit.cut(via.cut_layer).pitch
    steps = [(direction, (dx * pitch, dy * pitch)) for direction, (dx, dy) in DIRECTIONS.items()]
    for dx, dy, direction in offsets or ():
        steps.append((direction, (dx, dy)))
    found = []
    for rank, (direction, (dx, dy)) in enumerate(steps):
        pads, added = {}, []
        for layer in (via.bottom, via.top):
            grown, pieces = _grow(via.pads[layer], dx, dy)
            pads[layer] = (grown,)
            added.extend((layer, piece) for piece in pieces)
        found.append(_tie(Candidate(0, via, direction, (dx, dy), rank, via.cut.shifted(dx, dy), pads, added,
                                    pitch=pitch)))
    return found


def _tie(candidate):
    via = candidate.via
    text = f"{via.net}:{via.cut_layer}:{via.x}:{via.y}:{candidate.direction}:{candidate.offset}:{candidate.style}"
    candidate.tie = zlib.crc32(text.encode())
    return candidate


def restyled(candidate, kit, layer):
    """Variants of a candidate with another pad on one layer.

    The layer keeps its old pad and adds a pad of minimum enclosure over both
    cuts, either a bar with endcaps at the ends of the pair (b) or a short pad
    with endcaps along its sides (w). These reach less far across or along
    the pair than the stretched pad where the old pad is long the other way.
    """
    via = candidate.via
    rules = kit.cut(via.cut_layer)
    side = rules.enclosure_below if layer == via.bottom else rules.enclosure_above
    along_x = candidate.offset[1] == 0
    pad = via.pads[layer]
    grown = candidate.pads[layer][-1]
    found = []
    for code, make in (("b", _bar), ("w", _wide)):
        extra = make(via.cut, candidate.cut, side, rules.endcap, along_x)
        if contains(grown, extra) or any(variant.pads[layer][-1] == extra for variant in found):
            continue
        pads = dict(candidate.pads)
        pads[layer] = (pad, extra)
        added = [(other, piece) for other, piece in candidate.added if other != layer]
        added += [(layer, piece) for piece in subtract(extra, pad)]
        code = code + "x" if layer == via.bottom else "x" + code
        found.append(_tie(Candidate(0, via, candidate.direction, candidate.offset, 0, candidate.cut, pads, added,
                                    pitch=candidate.pitch, style=code)))
    return found


# Hooks for timing and antenna headroom

class TimingCost:
    """Per-candidate delay cost against the endpoint budget of the timing model."""

    def __init__(self, budget, widths, dbu, cut_ohm, cut_ohms=None):
        from . import timing

        self.budget = budget
        self.widths = widths
        self.dbu = dbu
        self.cut_ohm = cut_ohm
        self.cut_ohms = cut_ohms or {}
        self.enclosure_cap_ff = timing.enclosure_cap_ff

    def delays(self, candidate):
        areas = {layer: area / self.dbu / self.dbu for layer, area in candidate.stub.items()}
        ohm = self.cut_ohms.get(getattr(candidate.via, "cut_layer", None), self.cut_ohm) * (0.5 - 1.0)
        # Sign-off's plain extraction sees only the lower resistance, the
        # all-metal view also the enclosure metal off the wires: both are charged
        return self.budget.cost_both(candidate.via.net, self.enclosure_cap_ff(areas), ohm, via=candidate.via)

    def fits(self, candidate):
        return self.budget.fits(candidate.via.net, self.delays(candidate))

    def charge(self, candidate):
        return self.budget.try_charge(candidate.via.net, self.delays(candidate))

    def detail(self, candidate):
        """The candidate's delay change and what the net's endpoints have left, by view (ns)."""
        delays = self.budget.delays_by_view(self.delays(candidate))
        left = self.budget.headroom(candidate.via.net)
        refused = [{key: _rounded(value) for key, value in entry.items()}
                   for entry in self.budget.refusals(candidate.via.net, delays)]
        return {"delay_ns": {view: _rounded(value) for view, value in sorted(delays.items())},
                "left_ns": {view: [round(side, 6) if side != math.inf else None for side in sides]
                            for view, sides in sorted(left.items())},
                "refused_by": refused[:3]}


def _rounded(value):
    """A delay for the report: a clock cut's shifts per load as their least and largest (ns)."""
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        if hasattr(value, "default"):
            shifts = list(value.values()) or [value.default]
            return [round(min(shifts), 6), round(max(shifts), 6)]
        return {key: _rounded(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [_rounded(item) for item in value]
    return value


class AntennaCost:
    """Antenna headroom of a net per gate and layer, and what a candidate spends of it."""

    def __init__(self, model):
        self.model = model

    def headroom(self, net):
        return self.model.headroom_terms(net)

    def cost(self, candidate):
        return self.model.cost_terms(candidate.via.net, candidate.shapes())


def _timing_from_context(context, snapshot):
    from . import timing

    reference = context.reference
    if not isinstance(reference, timing.TimingViews):
        return None
    corners = timing.corners_of(context.settings)
    tech_lef = setting(context.settings, "tech_lef", None)
    cut_ohms = timing.cut_resistances(tech_lef) if tech_lef else {}
    model = timing.CostModel({corner.name: corner.liberty for corner in corners}, snapshot, reference,
                             cut_ohms=cut_ohms)
    budget = timing.run_budget(context, model)
    meta = _get(snapshot, "meta") or {}
    widths = {_get(layer, "name"): _get(layer, "width") for layer in _get(meta, "layers") or ()}
    return TimingCost(budget, widths, int(_get(meta, "dbu_per_micron", 1000)), timing.CUT_OHM, cut_ohms)


# Set rules as constraints

@dataclasses.dataclass(eq=False)
class AdjacentRule:
    """ADJACENTCUTS around one cut, existing or new.

    The cut breaks the rule when more than `limit` cuts lie within reach and
    one of them is too close. A rule already broken in the layout may not get
    more neighbours.
    """

    center: object
    fixed_adjacent: int
    fixed_close: int
    adjacent: tuple
    close: tuple
    limit: int
    name: str
    label: dict

    @property
    def broken(self):
        return self.fixed_adjacent > self.limit and self.fixed_close > 0

    def members(self):
        found = set(self.adjacent)
        if self.center is not None:
            found.add(self.center)
        return found

    def holds(self, chosen):
        if self.center is not None and self.center not in chosen:
            return True
        added = sum(1 for number in self.adjacent if number in chosen)
        if self.broken:
            return added == 0
        count = self.fixed_adjacent + added
        closer = self.fixed_close + sum(1 for number in self.close if number in chosen)
        return count <= self.limit or closer == 0

    def post(self, model, variables):
        enforce = [variables[self.center]] if self.center is not None else []
        adjacent = [variables[number] for number in self.adjacent]
        close = [variables[number] for number in self.close]
        room = self.limit - self.fixed_adjacent
        if self.broken:
            model.Add(sum(adjacent) == 0).OnlyEnforceIf(enforce)
        elif self.fixed_close > 0:
            model.Add(sum(adjacent) <= room).OnlyEnforceIf(enforce)
        elif room < 0:
            model.Add(sum(close) == 0).OnlyEnforceIf(enforce)
        else:
            few = model.NewBoolVar("")
            model.Add(sum(adjacent) <= room).OnlyEnforceIf(enforce + [few])
            model.Add(sum(close) == 0).OnlyEnforceIf(enforce + [few.Not()])


@dataclasses.dataclass(eq=False)
class AntennaRule:
    coefficients: dict
    bound: int
    label: dict

    def members(self):
        return set(self.coefficients)

    def holds(self, chosen):
        return sum(value for number, value in self.coefficients.items() if number in chosen) <= self.bound

    def post(self, model, variables):
        model.Add(sum(value * variables[number] for number, value in sorted(self.coefficients.items()))
                  <= self.bound)


@dataclasses.dataclass(eq=False)
class ArrayRule:
    """Candidates that could complete a via array (Vn.b1) with the existing cuts near them."""

    rules: object
    members_: tuple
    cuts: dict
    existing: tuple
    name: str
    nogoods: list = dataclasses.field(default_factory=list)

    def members(self):
        return set(self.members_)

    def breaches(self, chosen):
        added = [self.cuts[number] for number in self.members_ if number in chosen]
        return new_array_breaches(self.rules, self.existing, added) if added else []

    def holds(self, chosen):
        if any(all(number in chosen for number in nogood) for nogood in self.nogoods):
            return False
        return not self.breaches(chosen)

    def post(self, model, variables):
        for nogood in self.nogoods:
            model.Add(sum(variables[number] for number in nogood) <= len(nogood) - 1)


# Components

class _Union:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent == item:
            return item
        root = parent
        while self.parent[root] != root:
            root = self.parent[root]
        while item != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, items):
        items = list(items)
        if not items:
            return
        root = self.find(items[0])
        for item in items[1:]:
            other = self.find(item)
            if other != root:
                if other < root:
                    root, other = other, root
                self.parent[other] = root


@dataclasses.dataclass(eq=False)
class Component:
    candidates: list
    vias: dict
    edges: dict
    rules: list

    def rules_of(self):
        found = {}
        for rule in self.rules:
            for number in rule.members():
                found.setdefault(number, []).append(rule)
        return found


@dataclasses.dataclass
class Outcome:
    chosen: set
    status: str
    found: int
    bound: int
    greedy: int


class With:
    """A chosen set and one more candidate, for the rules to look at without a copy of the set."""

    __slots__ = ("chosen", "extra")

    def __init__(self, chosen, extra):
        self.chosen, self.extra = chosen, extra

    def __contains__(self, number):
        return number == self.extra or number in self.chosen


def _compatible(number, chosen, component, rules_of):
    for other in component.edges.get(number, ()):
        if other in chosen:
            return False
    trial = With(chosen, number)
    for rule in rules_of.get(number, ()):
        if not rule.holds(trial):
            return False
    return True


def greedy(component, table):
    """Fewest options first, each via's candidates best first; a lower bound and the solver's hint."""
    rules_of = component.rules_of()
    chosen = set()
    order = sorted(component.vias.items(), key=lambda item: (len(item[1]), item[0]))
    for _, numbers in order:
        for number in sorted(numbers, key=lambda n: (table[n].stub_units, _preference(table[n]), n)):
            if _compatible(number, chosen, component, rules_of):
                chosen.add(number)
                break
    return chosen


def _preference(candidate, spread=TIE_RANGE):
    """Order of preference among equal candidates: the rank within the via, then a fixed hash of the site.

    The hash makes a tie between two equally good choices of different vias
    so unlikely that the choice does not depend on the solver's seed.
    """
    return candidate.rank * spread + getattr(candidate, "tie", 0) % spread


def _weights(component, table):
    """One more doubled via outweighs any saving in stub metal, which outweighs the order of preference.

    The hash part of the preference narrows on large components, which keeps
    the objective's coefficients well inside what CP-SAT takes exactly.
    """
    count = len(component.vias)
    spread = TIE_RANGE if count <= 64 else (TIE_RANGE >> 8 if count <= 1024 else 1)
    preference = {n: _preference(table[n], spread) for n in component.candidates}
    stub = {n: table[n].stub_units for n in component.candidates}
    preference_scale = (max(preference.values()) + 1) * count + 1
    via_weight = (max(stub.values()) * count + 1) * preference_scale
    return {n: via_weight - stub[n] * preference_scale - preference[n] for n in component.candidates}, via_weight


def _model(components, table, hints):
    from ortools.sat.python import cp_model

    model = cp_model.CpModel()
    variables = {}
    objective = []
    for component in components:
        weights, _ = _weights(component, table)
        for number in component.candidates:
            variables[number] = model.NewBoolVar(f"c{number}")
        for numbers in component.vias.values():
            model.AddAtMostOne(variables[n] for n in numbers)
        for number in component.candidates:
            for other in sorted(component.edges.get(number, ())):
                if other > number:
                    model.AddBoolOr([variables[number].Not(), variables[other].Not()])
        for rule in component.rules:
            rule.post(model, variables)
        for number in component.candidates:
            model.AddHint(variables[number], number in hints)
            objective.append(weights[number] * variables[number])
    model.Maximize(sum(objective))
    return model, variables


def _solver(seed, deterministic_time):
    from ortools.sat.python import cp_model

    solver = cp_model.CpSolver()
    solver.parameters.num_workers = 1
    solver.parameters.random_seed = seed
    solver.parameters.max_deterministic_time = deterministic_time
    return solver


def solve_component(component, table, seed, deterministic_time):
    """Best choice of a component: greedy, then CP-SAT from the greedy hint, array breaches added lazily.

    CP-SAT runs with one worker, so the result depends on the model alone and
    not on how many components are solved side by side.
    """
    from ortools.sat.python import cp_model

    start = greedy(component, table)
    if len(component.vias) == 1:
        return Outcome(start, "greedy", len(start), len(start), len(start))
    weights, via_weight = _weights(component, table)
    arrays = [rule for rule in component.rules if isinstance(rule, ArrayRule)]
    first = len(start)
    for _ in range(ARRAY_ROUNDS):
        model, variables = _model([component], table, start)
        solver = _solver(seed, deterministic_time)
        status = solver.Solve(model)
        if status in (cp_model.OPTIMAL, cp_model.FEASIBLE):
            found = {n for n in component.candidates if solver.Value(variables[n])}
            status_name = "OPTIMAL" if status == cp_model.OPTIMAL else "FEASIBLE"
            bound = min(len(component.vias), math.ceil(solver.BestObjectiveBound() / via_weight - 1e-9))
        else:
            found, status_name, bound = set(), solver.StatusName(status), len(component.vias)
        if sum(weights[n] for n in found) < sum(weights[n] for n in start):
            found = start
        breached = False
        for rule in arrays:
            members = sorted(n for n in rule.members_ if n in found)
            if members and rule.breaches(set(members)):
                rule.nogoods.append(members)
                breached = True
        if not breached:
            return Outcome(found, status_name, len(found), max(bound, len(found)), first)
        start = greedy(component, table)
    start = greedy(component, table)
    return Outcome(start, "ARRAY_LIMIT", len(start), len(component.vias), first)


def solve_batch(components, table, seed, deterministic_time):
    """Small independent components in one model; any that the model leaves unproven are solved alone."""
    from ortools.sat.python import cp_model

    starts = [greedy(component, table) for component in components]
    hints = set().union(*starts)
    model, variables = _model(components, table, hints)
    solver = _solver(seed, deterministic_time)
    if solver.Solve(model) != cp_model.OPTIMAL:
        return [solve_component(component, table, seed, deterministic_time) for component in components]
    outcomes = []
    for component, start in zip(components, starts):
        found = {n for n in component.candidates if solver.Value(variables[n])}
        outcomes.append(Outcome(found, "OPTIMAL", len(found), len(found), len(start)))
    return outcomes


@contextlib.contextmanager
def quiet_collector():
    """The cyclic collector off while millions of small objects are made.

    Each of its full passes walks every live object, which made building the
    layout index three times slower at full size.
    """
    enabled = gc.isenabled()
    gc.disable()
    try:
        yield
    finally:
        if enabled:
            gc.enable()


# Parallel screening. Workers are forked after the layout is built, so they
# share it without copying; results come back in the order of the chunks.

_SHARED = {}


def _fork_map(function, chunks, workers):
    if workers <= 1 or len(chunks) <= 1:
        return [function(chunk) for chunk in chunks]
    context = multiprocessing.get_context("fork")
    with context.Pool(min(workers, len(chunks))) as pool:
        return pool.map(function, chunks, chunksize=1)


def _chunks(count, workers, least=2000):
    size = max(least, -(-count // max(workers * 4, 1)))
    return [(start, min(start + size, count)) for start in range(0, count, size)]


def _screen(bounds):
    choice = _SHARED["choice"]
    return [choice.screen_via(via) for via in choice.vias[bounds[0]:bounds[1]]]


def _antenna_costs(names):
    choice = _SHARED["choice"]
    found = []
    for net in names:
        group = choice.by_net[net]
        found.append((net, choice.antenna.headroom(net), {c.number: choice.antenna.cost(c) for c in group}))
    return found


def _pairs(bounds):
    choice = _SHARED["choice"]
    engine, index, table = choice.engine, choice.index, choice.table
    found = []
    group, near = None, None
    rects, owners = index.rects, index.owners
    for candidate in choice.survivors[bounds[0]:bounds[1]]:
        via = candidate.via
        if via is not group:
            group = via
            near = {}
            for layer, base in ((via.cut_layer, via.cut), (via.bottom, via.pads[via.bottom]),
                                (via.top, via.pads[via.top])):
                near[layer] = index.query(layer, base.grown(choice.reach[via.number]), engine.reach(layer))
        seen = set()
        for layer, rect in [(via.cut_layer, candidate.cut)] + candidate.added:
            margin = engine.reach(layer)
            x1, y1, x2, y2 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
            for number in near[layer]:
                other = owners[number]
                if other <= candidate.number or other in seen:
                    continue
                box = rects[number]
                if box[0] > x2 or x1 > box[2] or box[1] > y2 or y1 > box[3]:
                    continue
                seen.add(other)
                if table[other].via is via:
                    continue
                block = engine.conflict(candidate, table[other])
                if block:
                    found.append((candidate.number, other, block))
    return found


# The step

class ViaChoice:
    """Candidates, their screening, the constraint model and the choice, for one snapshot."""

    def __init__(self, kit, snapshot, settings=None, timing=None, antenna=None, styles=False):
        """With styles, a candidate that breaks a metal rule gets variants with other pads on that layer,
        and a via with no legal site tries the longer steps. The coordinate-order script goes without."""
        self.kit = kit
        self.styles = styles
        self.snapshot = snapshot
        self.settings = settings
        self.timing = timing
        self.antenna = antenna
        self.seed = int(setting(settings, "seed", 1))
        self.workers = int(setting(settings, "workers", 8))
        self.deterministic_time = float(setting(settings, "via_solver_time", SOLVER_TIME))
        self.seconds = {}

    def _clock(self, name, started):
        self.seconds[name] = round(time.monotonic() - started, 2)
        return time.monotonic()

    def prepare(self):
        now = time.monotonic()
        self.engine = RuleEngine(self.kit, self.snapshot)
        now = self._clock("layout", now)
        self.vias, self.skipped = single_vias(self.snapshot, self.settings, self.kit)
        self.table, self.blocks = [], {}
        _SHARED["choice"] = self
        try:
            results = _fork_map(_screen, _chunks(len(self.vias), self.workers, 500), self.workers)
        finally:
            _SHARED.clear()
        for chunk in results:
            for entries in chunk:
                for entry in entries:
                    number = len(self.table)
                    if isinstance(entry, Candidate):
                        entry.number = number
                        self.table.append(entry)
                    else:
                        via, direction, offset, rank, pitch, style, block = entry
                        self.table.append(Refused(number, self.vias[via], direction, offset, rank, pitch, style))
                        self.blocks[number] = block
        self.legal = [c for c in self.table if c.number not in self.blocks]
        # How far the legal candidates of a via reach beyond its pads
        self.reach = {}
        for candidate in self.legal:
            step = abs(candidate.offset[0]) + abs(candidate.offset[1]) + self.kit.cut(candidate.via.cut_layer).endcap
            self.reach[candidate.via.number] = max(self.reach.get(candidate.via.number, 0), step)
        now = self._clock("screen", now)

        # Timing is not screened here: a cut that overdraws its entries alone on
        # R0's budget may fit once the cuts charged before it have given gains
        # back, so every legal candidate enters the solver and the charge decides.
        self.timing_refused = set()
        self.antenna_refused = {}
        self.antenna_rules = []
        survivors = [c for c in self.legal if c.number not in self.timing_refused]
        if self.antenna is not None:
            survivors = self._antenna(survivors)
        self.survivors = survivors
        self._clock("costs", now)

    def screen_via(self, via):
        """Every candidate of a via checked alone, in the order of preference.

        Legal candidates come back whole with their stub metal and their
        neighbouring cuts, and refused ones as a short record with the block.
        """
        engine, kit = self.engine, self.kit
        rules = kit.cut(via.cut_layer)
        reach = max((rules.pitch,) + (RESCUE_STEPS if self.styles else ()))
        near = engine.neighbourhood({
            via.cut_layer: (via.cut.grown(reach), False),
            via.bottom: (via.pads[via.bottom].grown(reach + rules.endcap), engine.is_wide(via.bottom, via.pads[via.bottom])),
            via.top: (via.pads[via.top].grown(reach + rules.endcap), engine.is_wide(via.top, via.pads[via.top]))})
        checked = []

        def check(candidate, block=None):
            candidate.rank = len(checked)
            if block is None:
                block = engine.check_alone(candidate, near)
            checked.append((candidate, block))
            return block

        def check_with_pads(candidate):
            block = check(candidate)
            # A candidate that breaks a metal rule may try other pads on that layer
            if block and self.styles and block.layer in (via.bottom, via.top):
                for variant in restyled(candidate, kit, block.layer):
                    check(variant, block if engine.still_blocked(variant, block) else None)

        for candidate in candidates(via, kit):
            check_with_pads(candidate)
        if self.styles and all(block for _, block in checked):
            steps = [(dx * step, dy * step, direction) for step in RESCUE_STEPS
                     for direction, (dx, dy) in DIRECTIONS.items()]
            for candidate in candidates(via, kit, steps)[len(DIRECTIONS):]:
                check_with_pads(candidate)

        entries = []
        for candidate, block in checked:
            if block:
                entries.append((via.number, candidate.direction, candidate.offset, candidate.rank, candidate.pitch,
                                candidate.style, block))
                continue
            layer = via.cut_layer
            candidate.stub = engine.stub(candidate, near)
            for metal in (via.bottom, via.top):
                candidate.on_track[metal] = candidate.stub.get(metal, 0) == 0
            adjacent, close = engine.adjacent_cuts(layer, candidate.cut, near=near)
            candidate.adjacent, candidate.close = tuple(adjacent), tuple(close)
            candidate.crowd = sum(1 for n in engine.array_neighbours(layer, candidate.cut, near)
                                  if engine.index.rects[n] != via.cut)
            entries.append(candidate)
        return entries

    def full(self, number):
        """The candidate behind a table entry, rebuilt with its shapes where it was refused."""
        entry = self.table[number]
        if isinstance(entry, Candidate):
            return entry
        steps = [(entry.offset[0], entry.offset[1], entry.direction)]
        (base,) = [c for c in candidates(entry.via, self.kit, steps) if c.offset == entry.offset][:1]
        if not entry.style:
            return base
        layer = entry.via.bottom if entry.style[0] != "x" else entry.via.top
        return next(v for v in restyled(base, self.kit, layer) if v.style == entry.style)

    def _antenna(self, survivors):
        by_net = {}
        for candidate in survivors:
            by_net.setdefault(candidate.via.net, []).append(candidate)
        self.by_net = by_net
        names = sorted(by_net)
        size = max(50, -(-len(names) // max(self.workers * 4, 1)))
        _SHARED["choice"] = self
        try:
            results = _fork_map(_antenna_costs, [names[i:i + size] for i in range(0, len(names), size)],
                                self.workers)
        finally:
            _SHARED.clear()
        kept = []
        for net, room, costs in (item for chunk in results for item in chunk):
            usable = []
            for candidate in by_net[net]:
                over = [key for key, value in costs[candidate.number].items()
                        if value > 0 and value > room.get(key, math.inf)]
                if over:
                    key = min(over, key=str)
                    self.antenna_refused[candidate.number] = {"term": _term_label(key),
                                                              "headroom": round(room[key], 4),
                                                              "cost": round(costs[candidate.number][key], 4)}
                else:
                    usable.append(candidate)
            kept.extend(usable)
            worst = {}
            for candidate in usable:
                for key, value in costs[candidate.number].items():
                    via_key = (key, candidate.via.number)
                    worst[via_key] = max(worst.get(via_key, 0.0), value)
            total = {}
            for (key, _), value in worst.items():
                total[key] = total.get(key, 0.0) + value
            for key in sorted(total, key=str):
                if key not in room or total[key] <= room[key]:
                    continue
                coefficients = {}
                for candidate in usable:
                    value = costs[candidate.number].get(key, 0.0)
                    if value > 0:
                        coefficients[candidate.number] = math.ceil(value * ANTENNA_SCALE)
                bound = math.floor(max(room[key], 0.0) * ANTENNA_SCALE)
                self.antenna_rules.append(AntennaRule(coefficients, bound,
                                                      {"net": net, "term": _term_label(key),
                                                       "headroom": round(room[key], 4)}))
        kept.sort(key=lambda c: c.number)
        return kept

    def build(self):
        now = time.monotonic()
        table = self.table
        survivors = self.survivors
        engine = self.engine
        index = GridIndex(engine.index.bucket)
        for candidate in survivors:
            index.add(candidate.via.cut_layer, candidate.cut, candidate.number, "cut")
            for layer, rect in candidate.added:
                index.add(layer, rect, candidate.number, "wire")
        self.index = index

        # Pairs
        self.edges = {}
        self.edge_rules = {}
        _SHARED["choice"] = self
        try:
            results = _fork_map(_pairs, _chunks(len(survivors), self.workers, 1000), self.workers)
        finally:
            _SHARED.clear()
        for chunk in results:
            for first, second, block in chunk:
                self.edges.setdefault(first, set()).add(second)
                self.edges.setdefault(second, set()).add(first)
                self.edge_rules[(first, second)] = block
        now = self._clock("pairs", now)

        # ADJACENTCUTS around new and existing cuts
        self.adjacent_rules = []
        around_existing = {}
        crowded = {candidate.number for candidate in survivors if candidate.crowd}
        for candidate in survivors:
            layer = candidate.via.cut_layer
            rules = self.kit.cut(layer)
            within2 = rules.adjacent_within ** 2
            close2 = rules.adjacent_space ** 2
            adjacent, close = [], []
            for number in index.query(layer, candidate.cut, rules.adjacent_within):
                other = index.owners[number]
                if other == candidate.number or table[other].via is candidate.via:
                    continue
                if index.kinds[number] != "cut":
                    continue
                gap_x, gap_y = gaps(candidate.cut, table[other].cut)
                if gap_x <= rules.array_space and gap_y <= rules.array_space:
                    crowded.add(candidate.number)
                d2 = distance_squared(candidate.cut, table[other].cut)
                if d2 < within2:
                    adjacent.append(other)
                    if d2 < close2:
                        close.append(other)
            rule = AdjacentRule(candidate.number, len(candidate.adjacent), len(candidate.close),
                                tuple(sorted(adjacent)), tuple(sorted(close)), rules.adjacent_cuts - 1,
                                rules.name("adjacent_cuts"), candidate.label())
            if self._adjacent_matters(rule):
                self.adjacent_rules.append(rule)
            close_set = set(candidate.close)
            for number in candidate.adjacent:
                around_existing.setdefault(number, ([], []))
                around_existing[number][0].append(candidate.number)
                if number in close_set:
                    around_existing[number][1].append(candidate.number)
        for number in sorted(around_existing):
            adjacent, close = around_existing[number]
            fixed_adjacent, fixed_close = engine.existing_adjacency(number)
            layer = engine.index.layers[number]
            rules = self.kit.cut(layer)
            rule = AdjacentRule(None, len(fixed_adjacent), len(fixed_close), tuple(sorted(adjacent)),
                                tuple(sorted(close)), rules.adjacent_cuts - 1, rules.name("adjacent_cuts"),
                                engine.label(number))
            if self._adjacent_matters(rule):
                self.adjacent_rules.append(rule)
        now = self._clock("adjacent", now)

        self.array_rules = self._arrays(crowded)
        now = self._clock("arrays", now)

        # Components joined by every shared constraint
        union = _Union()
        for candidate in survivors:
            union.find(candidate.number)
        by_via = {}
        for candidate in survivors:
            by_via.setdefault(candidate.via.number, []).append(candidate.number)
        for numbers in by_via.values():
            union.join(numbers)
        for first, second in self.edge_rules:
            union.join((first, second))
        set_rules = self.adjacent_rules + self.antenna_rules + self.array_rules
        for rule in set_rules:
            union.join(sorted(rule.members()))
        groups = {}
        for candidate in survivors:
            groups.setdefault(union.find(candidate.number), []).append(candidate.number)
        rule_groups = {}
        for rule in set_rules:
            members = rule.members()
            if members:
                rule_groups.setdefault(union.find(min(members)), []).append(rule)
        self.components = []
        for root in sorted(groups):
            numbers = sorted(groups[root])
            vias = {}
            for number in numbers:
                vias.setdefault(table[number].via.number, []).append(number)
            edges = {number: self.edges[number] for number in numbers if number in self.edges}
            self.components.append(Component(numbers, vias, edges, rule_groups.get(root, [])))
        self.rules_of = {}
        for rule in set_rules:
            for number in rule.members():
                self.rules_of.setdefault(number, []).append(rule)
        self._clock("components", now)

    @staticmethod
    def _adjacent_matters(rule):
        if rule.broken:
            return bool(rule.adjacent)
        if rule.fixed_adjacent + len(rule.adjacent) <= rule.limit:
            return False
        return bool(rule.close) or rule.fixed_close > 0

    def _arrays(self, crowded):
        """Array rule groups: clusters that hold an array and new cuts that together would break it.

        A new cut can only join an array where another cut lies within the
        array space of it in both axes, and where array_size squared cuts
        (its own via's cut, other cuts, and at most one new cut of each other
        via) lie within an array's extent around it. Only those go to the
        check of the kit's deck.
        """
        found = []
        engine = self.engine
        risky = []
        for number in sorted(crowded):
            candidate = self.table[number]
            layer = candidate.via.cut_layer
            rules = self.kit.cut(layer)
            extent = (rules.array_size - 1) * (rules.width + rules.array_space)
            existing = len(engine.index.query(layer, candidate.cut, extent))
            others = {self.table[self.index.owners[n]].via.number
                      for n in self.index.query(layer, candidate.cut, extent) if self.index.kinds[n] == "cut"}
            others.discard(candidate.via.number)
            if existing + 1 + len(others) >= rules.array_size ** 2:
                risky.append(candidate)
        by_layer = {}
        for candidate in risky:
            by_layer.setdefault(candidate.via.cut_layer, []).append(candidate)
        for layer in sorted(by_layer):
            rules = self.kit.cut(layer)
            reach = 2 * rules.array_size * (rules.width + rules.array_space)
            groups = _Union()
            places = GridIndex(reach)
            for candidate in by_layer[layer]:
                groups.find(candidate.number)
                for number in places.query(layer, candidate.cut, reach):
                    groups.join((places.owners[number], candidate.number))
                places.add(layer, candidate.cut, candidate.number)
            areas = {}
            for candidate in by_layer[layer]:
                root = groups.find(candidate.number)
                areas[root] = bbox(areas[root], candidate.cut) if root in areas else candidate.cut
            for root in sorted(areas):
                found.extend(self._array_rules(layer, areas[root].grown(reach)))
        return found

    def _array_rules(self, layer, area):
        rules = self.kit.cut(layer)
        engine = self.engine
        found = []
        local = [engine.index.rects[n] for n in engine.index.query(layer, area)]
        nearby = [self.index.owners[n] for n in self.index.query(layer, area) if self.index.kinds[n] == "cut"]
        new_cuts = region_of([self.table[n].cut for n in nearby])
        clusters, arrays = array_clusters(rules, region_of(local) + new_cuts)
        if arrays.is_empty() or new_cuts.interacting(arrays).is_empty():
            return found
        for polygon in clusters.interacting(arrays).each():
            box = polygon.bbox()
            corners = (box.left, box.bottom, box.right, box.top)
            shape = polygon_region(polygon)
            members = tuple(sorted(
                self.index.owners[n] for n in self.index.query(layer, corners)
                if self.index.kinds[n] == "cut"
                and not region_of([self.index.rects[n]]).interacting(shape).is_empty()))
            if not members:
                continue
            near = tuple(engine.index.rects[n] for n in engine.index.query(layer, corners))
            cuts = {n: self.table[n].cut for n in members}
            if new_array_breaches(rules, near, cuts.values()):
                found.append(ArrayRule(rules, members, cuts, near, rules.name("array_space")))
        return found

    def solve(self):
        now = time.monotonic()
        outcomes = [None] * len(self.components)
        tasks = []
        batch, size = [], 0
        for i, component in enumerate(self.components):
            if len(component.vias) == 1:
                outcomes[i] = solve_component(component, self.table, self.seed, self.deterministic_time)
            elif len(component.candidates) <= BATCH_PART and not any(
                    isinstance(rule, ArrayRule) for rule in component.rules):
                batch.append(i)
                size += len(component.candidates)
                if size >= BATCH_SIZE:
                    tasks.append(batch)
                    batch, size = [], 0
            else:
                tasks.append([i])
        if batch:
            tasks.append(batch)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(self.workers, 1)) as pool:
            futures = []
            for task in tasks:
                parts = [self.components[i] for i in task]
                if len(task) == 1:
                    futures.append(pool.submit(lambda p: [solve_component(p[0], self.table, self.seed,
                                                                          self.deterministic_time)], parts))
                else:
                    futures.append(pool.submit(solve_batch, parts, self.table, self.seed, self.deterministic_time))
            for task, future in zip(tasks, futures):
                for i, outcome in zip(task, future.result()):
                    outcomes[i] = outcome
        self.outcomes = outcomes
        chosen = set()
        for outcome in outcomes:
            chosen |= outcome.chosen
        self.solved = set(chosen)
        now = self._clock("solve", now)

        # Timing charged in canonical order; a refused via may fall back to another legal candidate
        self.charge_refused = set()
        if self.timing is not None:
            rules_of = self.rules_of
            by_via = {}
            for candidate in self.survivors:
                by_via.setdefault(candidate.via.number, []).append(candidate.number)
            for number in sorted(chosen):
                candidate = self.table[number]
                if self.timing.charge(candidate):
                    continue
                chosen.discard(number)
                self.charge_refused.add(number)
                for other in sorted(by_via[candidate.via.number],
                                    key=lambda n: (self.table[n].stub_units, _preference(self.table[n]), n)):
                    if other == number:
                        continue
                    if any(o in chosen for o in self.edges.get(other, ())):
                        continue
                    trial = With(chosen, other)
                    if not all(rule.holds(trial) for rule in rules_of.get(other, ())):
                        continue
                    if self.timing.charge(self.table[other]):
                        chosen.add(other)
                        break
                    self.charge_refused.add(other)
            # The cuts charged after a refusal may have given gains back to the
            # entries that refused it, so each via still single is offered once more.
            doubled = {self.table[n].via.number for n in chosen}
            self.retried = 0
            for via in sorted(by_via):
                if via in doubled:
                    continue
                for other in sorted(by_via[via], key=lambda n: (self.table[n].stub_units, _preference(self.table[n]), n)):
                    if any(o in chosen for o in self.edges.get(other, ())):
                        continue
                    trial = With(chosen, other)
                    if not all(rule.holds(trial) for rule in rules_of.get(other, ())):
                        continue
                    if self.timing.charge(self.table[other]):
                        chosen.add(other)
                        self.retried += 1
                        break
                    self.charge_refused.add(other)
        self.chosen = chosen
        self._clock("charge", now)

    def run(self):
        with quiet_collector():
            self.prepare()
            self.build()
            self.solve()
        return self

    # Results
    def records(self):
        found = []
        for number in sorted(self.chosen, key=lambda n: (self.table[n].via.net, self.table[n].via.op)):
            candidate = self.table[number]
            via = candidate.via
            name, shapes = candidate.new_via()
            found.append(changes.via_record(via.net, (via.x, via.y), via.name, candidate.direction, name,
                                            via.cut_layer, via.bottom, via.top, shapes))
        return found

    def reason(self, candidate, chosen_by_number):
        number = candidate.number
        if number in self.blocks:
            return self.blocks[number].report()
        if number in self.timing_refused or number in self.charge_refused:
            entry = {"rule": "timing", "detail": "overdraws the budget share of the net's endpoints"}
            if hasattr(self.timing, "detail"):
                entry.update(self.timing.detail(candidate))
            return entry
        if number in self.antenna_refused:
            return dict({"rule": "antenna headroom"}, **self.antenna_refused[number])
        for other in sorted(self.edges.get(number, ())):
            if other in chosen_by_number:
                pair = (min(number, other), max(number, other))
                entry = self.edge_rules[pair].report()
                entry["lost_to"] = self.table[other].label()
                return entry
        trial = With(chosen_by_number, number)
        for rule in self.rules_of.get(number, ()):
            if rule.holds(trial):
                continue
            if isinstance(rule, AdjacentRule):
                return {"rule": rule.name, "layer": candidate.via.cut_layer, "cut": rule.label}
            if isinstance(rule, AntennaRule):
                return dict({"rule": "antenna headroom"}, **rule.label)
            return {"rule": rule.name, "layer": candidate.via.cut_layer}
        return {"rule": "none", "detail": "not chosen within the solver's time limit"}

    def report(self):
        table = self.table
        chosen = self.chosen
        doubled_vias = {table[n].via.number for n in chosen}
        legal_vias = {c.via.number for c in self.legal}
        by_via = {}
        for candidate in table:
            by_via.setdefault(candidate.via.number, []).append(candidate)
        left_alone = []
        timing_vias, antenna_vias = 0, 0
        timing_by = {}
        clock_by = {}
        for via in self.vias:
            if via.number in doubled_vias:
                continue
            reasons = {}
            for candidate in sorted(by_via.get(via.number, ()), key=lambda c: c.rank):
                why = self.reason(candidate, chosen)
                if candidate.direction not in reasons:
                    reasons[candidate.direction] = why
                else:
                    # Further pads and steps of a direction are counted by rule
                    variants = reasons[candidate.direction].setdefault("variants", {})
                    variants[why["rule"]] = variants.get(why["rule"], 0) + 1
            rules = {entry.get("rule") for entry in reasons.values()}
            rules |= {rule for entry in reasons.values() for rule in entry.get("variants", {})}
            if "timing" in rules:
                timing_vias += 1
                first = next((entry["refused_by"][0] for entry in reasons.values()
                              if entry.get("rule") == "timing" and entry.get("refused_by")), None)
                key = f"{first['view']} {first['check']} {first['role']}" if first else "no entry overdrawn"
                timing_by[key] = timing_by.get(key, 0) + 1
                # Clock cuts by the check that stopped them
                if via.net_type == "CLOCK":
                    key = f"{first['view']} {first['check']} {first['endpoint']}" if first else "no entry overdrawn"
                    clock_by[key] = clock_by.get(key, 0) + 1
            elif "antenna headroom" in rules:
                antenna_vias += 1
            left_alone.append(dict(via.label(), reasons=reasons))
        for via, why in self.skipped:
            left_alone.append(dict(via.label(), reason=why))
        skipped = {}
        for _, why in self.skipped:
            skipped[why] = skipped.get(why, 0) + 1
        timed_out = []
        sizes = []
        for component, outcome in zip(self.components, self.outcomes):
            sizes.append(len(component.vias))
            if outcome.status not in ("OPTIMAL", "greedy"):
                timed_out.append({"vias": len(component.vias), "status": outcome.status,
                                  "doubled": outcome.found, "bound": outcome.bound,
                                  "gap": outcome.bound - outcome.found, "greedy": outcome.greedy,
                                  "first": table[component.candidates[0]].label()})
        on_track = {}
        stub = 0
        for number in chosen:
            candidate = table[number]
            stub += candidate.stub_area
            for layer, flag in candidate.on_track.items():
                entry = on_track.setdefault(layer, {"on_track": 0, "stub": 0})
                entry["on_track" if flag else "stub"] += 1
        return {
            "single_vias": len(self.vias),
            "left_alone_on_locked_nets": skipped,
            "candidates": len(table),
            "candidates_legal_alone": len(self.legal),
            "upper_bound": len(legal_vias),
            "doubled": len(doubled_vias),
            "doubled_signal": sum(1 for n in chosen if table[n].via.net_type == "SIGNAL"),
            "doubled_clock": sum(1 for n in chosen if table[n].via.net_type == "CLOCK"),
            "given_up_for_timing": timing_vias,
            "doubled_when_offered_again": getattr(self, "retried", 0),
            "given_up_for_timing_by": dict(sorted(timing_by.items(), key=lambda item: -item[1])),
            "clock_given_up_for_timing_by": dict(sorted(clock_by.items(), key=lambda item: (-item[1], item[0]))),
            "given_up_for_antenna_headroom": antenna_vias,
            "conflict_edges": len(self.edge_rules),
            "adjacent_cut_rules": len(self.adjacent_rules),
            "antenna_rules": len(self.antenna_rules),
            "array_rules": len(self.array_rules),
            "cut_density_rules": 0,
            "cut_density": "the kit has no window rule for cut density",
            "components": {"count": len(self.components), "largest": max(sizes, default=0),
                           "joint": sum(1 for size in sizes if size > 1), "timed_out": timed_out},
            "stub_um2": round(stub / self.kit.dbu ** 2, 3),
            "on_track_by_layer": on_track,
            "seconds": self.seconds,
            "left_alone": left_alone,
        }


def _term_label(key):
    if isinstance(key, tuple):
        return "/".join(str(part) for part in key)
    return str(key)


def choose_vias(context, timing=None, antenna=None):
    """The via step: second cuts on editable single vias, with the report section."""
    started = time.monotonic()
    snapshot = context.snapshot
    if timing is None:
        timing = _timing_from_context(context, snapshot)
    if antenna is None:
        from .antenna import AntennaModel

        antenna = AntennaCost(AntennaModel(context.kit, snapshot))
    choice = ViaChoice(context.kit, snapshot, context.settings, timing=timing, antenna=antenna, styles=True).run()
    with quiet_collector():
        report = choice.report()
        records = choice.records()
    report["timing_model"] = "used" if timing is not None else "not used: no reference timing views"
    model = getattr(getattr(timing, "budget", None), "model", None)
    if model is not None:
        report["clock_trees"] = dict(model.tree_counts)
    return StepResult(records=records, report=report, seconds=time.monotonic() - started)
