"""Process antenna model and antenna repair."""

import bisect
import collections
import dataclasses
import fnmatch
import json
import math
import pathlib
import time
import types

from alruba_fin import changes, geometry
from alruba_fin.context import StepError, StepResult
from alruba_fin.odb import layout

BUCKET = 4096
KIT_FILE = pathlib.Path(__file__).resolve().parents[1] / "kit" / "ihp-sg13g2.toml"


def _get(item, key, default=None):
    if isinstance(item, dict):
        return item.get(key, default)
    return getattr(item, key, default)


def _value(entry):
    if isinstance(entry, dict) and "value" in entry:
        return entry["value"]
    return _get(entry, "value", entry)


def pwl(points, ref, default=0.0):
    """Piecewise-linear lookup as OpenROAD's antenna checker does it.

    Beyond the last index the last segment is extended, and the first
    breakpoint is matched with a half-open interval, so a reference exactly
    on a breakpoint takes the segment to its right.
    """
    if not points:
        return default
    if len(points) == 1:
        return points[0][1]
    index1, ratio1 = points[0]
    slope = math.nan
    for index2, ratio2 in points[1:]:
        slope = (ratio2 - ratio1) / (index2 - index1) if index2 != index1 else math.nan
        if index1 <= ref < index2:
            return ratio1 + (ref - index1) * slope
        index1, ratio1 = index2, ratio2
    return ratio1 + (ref - index1) * slope


@dataclasses.dataclass(frozen=True)
class AntennaRules:
    metal_ratio: float
    cut_ratio: float
    metal_pwl: tuple
    cut_pwl: tuple
    diode_cell: str = "sg13g2_antennanp"
    diode_sites: int = 3
    margin: float = 0.10

    @classmethod
    def from_kit(cls, kit):
        table = _get(kit, "antenna")
        if table is None and isinstance(kit, dict):
            table = kit["antenna"]
        if table is None:
            raise ValueError("kit has no antenna rules")

        def pick(key):
            entry = _get(table, key)
            if entry is None:
                raise ValueError(f"kit antenna rules lack {key}")
            return _value(entry)

        return cls(
            metal_ratio=float(pick("metal_cum_ratio")),
            cut_ratio=float(pick("cut_ratio")),
            metal_pwl=tuple(tuple(map(float, point)) for point in pick("metal_diff_pwl")),
            cut_pwl=tuple(tuple(map(float, point)) for point in pick("cut_diff_pwl")),
            diode_cell=str(pick("diode_cell")),
            diode_sites=int(pick("diode_sites")),
            margin=float(pick("jumper_margin")),
        )

    def limit(self, cut, diff_area):
        if cut:
            return pwl(self.cut_pwl, diff_area) if diff_area else self.cut_ratio
        return pwl(self.metal_pwl, diff_area) if diff_area else self.metal_ratio


@dataclasses.dataclass
class LayerRatio:
    layer: str
    cut: bool
    area_um2: float
    gate_area_um2: float
    diff_area_um2: float
    partial: float
    cumulative: float
    limit: float

    @property
    def value(self):
        return self.partial if self.cut else self.cumulative

    @property
    def headroom(self):
        return self.limit - self.value

    @property
    def violated(self):
        return self.value > self.limit


@dataclasses.dataclass(frozen=True)
class Violation:
    net: str
    gate: str
    layer: str
    value: float
    limit: float
    cut: bool

    def as_dict(self):
        return {"net": self.net, "gate": self.gate, "layer": self.layer,
                "ratio": round(self.value, 3), "limit": round(self.limit, 3)}


@dataclasses.dataclass
class PinTerm:
    name: str
    gate_area: float
    diff_area: float
    is_gate: bool
    shapes: list


# Rectangle helpers

def _touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def _joined(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return (dx > 0 and dy >= 0) or (dx >= 0 and dy > 0)


def _overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def union_area(rects):
    """Area of the union of rectangles, by a sweep over x."""
    if not rects:
        return 0
    if len(rects) == 1:
        r = rects[0]
        return (r[2] - r[0]) * (r[3] - r[1])
    events = []
    for r in rects:
        if r[2] > r[0] and r[3] > r[1]:
            events.append((r[0], 1, r[1], r[3]))
            events.append((r[2], -1, r[1], r[3]))
    events.sort()
    active = collections.Counter()
    area = 0
    last_x = None
    for x, kind, y1, y2 in events:
        if last_x is not None and x > last_x and active:
            covered = 0
            end = None
            for low, high in sorted(active):
                if end is None or low > end:
                    covered += high - low
                    end = high
                elif high > end:
                    covered += high - end
                    end = high
            area += covered * (x - last_x)
        last_x = x
        key = (y1, y2)
        active[key] += kind
        if active[key] == 0:
            del active[key]
    return area


def _groups(rects, linked):
    """Connected groups of rectangles under a pairwise relation."""
    parent = list(range(len(rects)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    order = sorted(range(len(rects)), key=lambda i: rects[i][0])
    active = []
    for i in order:
        r = rects[i]
        active = [j for j in active if rects[j][2] >= r[0]]
        for j in active:
            if linked(r, rects[j]):
                a, b = find(i), find(j)
                if a != b:
                    parent[a] = b
        active.append(i)
    groups = collections.defaultdict(list)
    for i in range(len(rects)):
        groups[find(i)].append(rects[i])
    return list(groups.values())


def _subtract(rects, holes):
    """Pieces of union(rects) minus union(holes), each a list of rectangles."""
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects}
                | {h[0] for h in holes} | {h[2] for h in holes})
    ys = sorted({r[1] for r in rects} | {r[3] for r in rects}
                | {h[1] for h in holes} | {h[3] for h in holes})
    nx, ny = len(xs) - 1, len(ys) - 1
    cover = [[0] * ny for _ in range(nx)]

    def mark(r, value):
        i1, i2 = bisect.bisect_left(xs, r[0]), bisect.bisect_left(xs, r[2])
        j1, j2 = bisect.bisect_left(ys, max(r[1], ys[0])), bisect.bisect_left(ys, min(r[3], ys[-1]))
        for i in range(max(i1, 0), min(i2, nx)):
            row = cover[i]
            for j in range(j1, j2):
                if value == 1:
                    row[j] = row[j] or 1
                else:
                    row[j] = 2

    for r in rects:
        mark(r, 1)
    for h in holes:
        mark(h, 2)
    seen = [[False] * ny for _ in range(nx)]
    pieces = []
    for i in range(nx):
        for j in range(ny):
            if cover[i][j] != 1 or seen[i][j]:
                continue
            stack = [(i, j)]
            seen[i][j] = True
            cells = []
            while stack:
                a, b = stack.pop()
                cells.append((xs[a], ys[b], xs[a + 1], ys[b + 1]))
                for c, d in ((a + 1, b), (a - 1, b), (a, b + 1), (a, b - 1)):
                    if 0 <= c < nx and 0 <= d < ny and not seen[c][d] and cover[c][d] == 1:
                        seen[c][d] = True
                        stack.append((c, d))
            pieces.append(cells)
    return pieces


class _Index:
    """Bucketed index of node rectangles on one layer."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, node_id, rect):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets[bx, by].append((node_id, rect))

    def touching(self, rect):
        found = set()
        for bx in range((rect[0] - 1) // BUCKET, (rect[2] + 1) // BUCKET + 1):
            for by in range((rect[1] - 1) // BUCKET, (rect[3] + 1) // BUCKET + 1):
                for node_id, other in self.buckets.get((bx, by), ()):
                    if node_id not in found and _touch(rect, other):
                        found.add(node_id)
        return found

    def overlapping(self, rect):
        hits = []
        seen = set()
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                for node_id, other in self.buckets.get((bx, by), ()):
                    key = (node_id, other)
                    if key not in seen and _overlap_area(rect, other):
                        seen.add(key)
                        hits.append((node_id, other))
        return hits


class _Node:
    __slots__ = ("id", "layer", "rects", "area", "below", "gates")

    def __init__(self, node_id, layer, rects, area):
        self.id = node_id
        self.layer = layer
        self.rects = rects
        self.area = area
        self.below = []
        self.gates = frozenset()


class LayerStack:
    """Routing and cut layers in technology order."""

    def __init__(self, layers):
        self.names = []
        self.kind = {}
        for layer in layers:
            name = _get(layer, "name")
            kind = _get(layer, "type")
            if kind not in ("ROUTING", "CUT"):
                continue
            self.names.append(name)
            self.kind[name] = kind
        self.position = {name: i for i, name in enumerate(self.names)}
        first = next((i for i, n in enumerate(self.names) if self.kind[n] == "ROUTING"), None)
        if first is None:
            raise ValueError("layer stack has no routing layer")
        self.first_routing = first
        self.checked = self.names[first:]

    def is_cut(self, name):
        return self.kind.get(name) == "CUT"

    def below(self, name):
        i = self.position[name]
        return self.names[i - 1] if i > 0 else None

    def above(self, name):
        i = self.position[name]
        return self.names[i + 1] if i + 1 < len(self.names) else None


class NetAntenna:
    """Antenna graph of one net: polygons per layer, their gates and the ratios."""

    def __init__(self, name, stack, rules, shapes, pins):
        self.name = name
        self.stack = stack
        self.rules = rules
        self.pins = {pin.name: pin for pin in pins}
        self.nodes = []
        self.index = collections.defaultdict(_Index)
        self.by_layer = collections.defaultdict(list)
        self.cut_gates = {}
        self._build(shapes, pins)
        self.ratios = self._ratios()

    # Polygons
    def _build(self, shapes, pins):
        per_layer = collections.defaultdict(list)
        for layer, x1, y1, x2, y2 in shapes:
            if layer in self.stack.position and x2 > x1 and y2 > y1:
                per_layer[layer].append((x1, y1, x2, y2))
        pin_rects = collections.defaultdict(list)
        for pin in pins:
            for layer, x1, y1, x2, y2 in pin.shapes:
                if self.stack.kind.get(layer) == "ROUTING":
                    pin_rects[layer].append((x1, y1, x2, y2))

        for layer in self.stack.names:
            rects = per_layer.get(layer)
            if not rects:
                continue
            holes = pin_rects.get(layer, ())
            pieces = []
            for group in _groups(rects, _joined):
                cut_by = [h for h in holes if any(_overlap_area(h, r) for r in group)]
                if cut_by:
                    for cells in _subtract(group, cut_by):
                        pieces.append((cells, sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)))
                else:
                    pieces.append((group, union_area(group)))
            # Polygons come out of the checker's scan line in order of their
            # right edge, and the first polygon of a gate sets its gate area.
            pieces.sort(key=lambda p: (max(r[2] for r in p[0]), min(r[1] for r in p[0])))
            for rect_list, area in pieces:
                node = _Node(len(self.nodes), layer, rect_list, area)
                self.nodes.append(node)
                self.by_layer[layer].append(node)
                for r in rect_list:
                    self.index[layer].add(node.id, r)

        for layer in self.stack.names:
            if not self.stack.is_cut(layer):
                continue
            low, high = self.stack.below(layer), self.stack.above(layer)
            for node in self.by_layer.get(layer, ()):
                lows, highs = set(), set()
                for r in node.rects:
                    if low in self.index:
                        lows |= self.index[low].touching(r)
                    if high in self.index:
                        highs |= self.index[high].touching(r)
                node.below = sorted(lows)
                for other in highs:
                    self.nodes[other].below.append(node.id)

        self.pin_neighbours = {}
        self.pin_levels = []
        for pin in pins:
            neighbours = set()
            for layer, x1, y1, x2, y2 in pin.shapes:
                if self.stack.kind.get(layer) != "ROUTING":
                    continue
                r = (x1, y1, x2, y2)
                for other in (layer, self.stack.below(layer), self.stack.above(layer)):
                    if other in self.index:
                        neighbours |= self.index[other].touching(r)
                self.pin_levels.append((self.stack.position[layer], pin.name))
            self.pin_neighbours[pin.name] = sorted(neighbours)
        self.pin_levels.sort()

        self._assign_gates()

    def _assign_gates(self):
        parent = list(range(len(self.nodes)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[a] = b

        pending = list(self.pin_levels)
        for layer in self.stack.checked:
            low = self.stack.below(layer)
            if low is not None and not self.stack.is_cut(low):
                level = self.stack.position[low]
                while pending and pending[0][0] <= level:
                    _, pin = pending.pop(0)
                    neighbours = self.pin_neighbours[pin]
                    for a, b in zip(neighbours, neighbours[1:]):
                        union(a, b)
            nodes = self.by_layer.get(layer, ())
            if low is not None:
                for node in nodes:
                    for other in node.below:
                        union(node.id, other)
            roots = collections.defaultdict(set)
            for pin, neighbours in self.pin_neighbours.items():
                for n in neighbours:
                    roots[find(n)].add(pin)
            for node in nodes:
                node.gates = frozenset(roots.get(find(node.id), ()))
            if self.stack.is_cut(layer) and low is not None:
                for node in self.by_layer.get(low, ()):
                    self.cut_gates[layer, node.id] = frozenset(roots.get(find(node.id), ()))

    # Ratios
    def _ratios(self):
        info = collections.defaultdict(dict)
        dbu2 = 1e6
        for layer in self.stack.checked:
            for node in self.by_layer.get(layer, ()):
                if not node.gates:
                    continue
                gate_area = sum(self.pins[p].gate_area for p in node.gates)
                diff_area = sum(self.pins[p].diff_area for p in node.gates)
                for p in node.gates:
                    if not self.pins[p].is_gate:
                        continue
                    entry = info[p].get(layer)
                    if entry is None:
                        info[p][layer] = [node.area / dbu2, gate_area, diff_area]
                    else:
                        entry[0] += node.area / dbu2

        ratios = {}
        for gate, layers in info.items():
            metal_sum = cut_sum = 0.0
            result = {}
            for layer in self.stack.checked:
                if layer not in layers:
                    continue
                area, gate_area, diff_area = layers[layer]
                cut = self.stack.is_cut(layer)
                partial = area / gate_area
                if cut:
                    cut_sum += partial
                    cumulative = cut_sum
                else:
                    metal_sum += partial
                    cumulative = metal_sum
                result[layer] = LayerRatio(layer, cut, area, gate_area, diff_area,
                                           partial, cumulative, self.rules.limit(cut, diff_area))
            ratios[gate] = result
        return ratios

    def violations(self):
        found = []
        for gate in sorted(self.ratios):
            for layer, ratio in self.ratios[gate].items():
                if ratio.violated:
                    found.append(Violation(self.name, gate, layer, ratio.value, ratio.limit, ratio.cut))
        return found

    def headroom_terms(self):
        return {(gate, layer): ratio.headroom
                for gate, layers in self.ratios.items() for layer, ratio in layers.items()}

    # Cost of added shapes
    def added_area(self, layer, rect):
        """Area of rect (dbu^2) not yet covered by this net's metal or pins on the layer."""
        covered = [(max(r[0], rect[0]), max(r[1], rect[1]), min(r[2], rect[2]), min(r[3], rect[3]))
                   for _, r in self.index[layer].overlapping(rect)] if layer in self.index else []
        for pin in self.pins.values():
            for name, x1, y1, x2, y2 in pin.shapes:
                if name == layer and _overlap_area(rect, (x1, y1, x2, y2)):
                    covered.append((max(x1, rect[0]), max(y1, rect[1]),
                                    min(x2, rect[2]), min(y2, rect[3])))
        return (rect[2] - rect[0]) * (rect[3] - rect[1]) - union_area(covered)

    def cost_terms(self, shapes):
        """Ratio added to each (gate, layer) by new shapes of this net."""
        partial = collections.defaultdict(float)
        for layer, x1, y1, x2, y2 in shapes:
            if layer not in self.stack.position:
                continue
            rect = (x1, y1, x2, y2)
            area = self.added_area(layer, rect) / 1e6
            if area <= 0:
                continue
            if self.stack.is_cut(layer):
                # The cut may reach the metal below through new metal of the same candidate
                low = self.stack.below(layer)
                reach = [rect] + [tuple(s[1:]) for s in shapes if s[0] == low and _touch(rect, tuple(s[1:]))]
                touched = set()
                if low in self.index:
                    for item in reach:
                        touched |= self.index[low].touching(item)
                gates = set()
                for node_id in touched:
                    gates |= self.cut_gates.get((layer, node_id), frozenset())
            else:
                touched = self.index[layer].touching(rect) if layer in self.index else set()
                gates = set()
                for node_id in touched:
                    gates |= self.nodes[node_id].gates
                # A pad on a gate pin joins that pin's own island, which the net's
                # wire index does not hold, so its new metal is charged to the pin.
                for pin in self.pins.values():
                    if pin.is_gate and pin.name in self.ratios and any(
                            name == layer and _touch(rect, (px1, py1, px2, py2))
                            for name, px1, py1, px2, py2 in pin.shapes):
                        gates.add(pin.name)
            for gate in gates:
                layers = self.ratios.get(gate, {})
                # A gate whose pin is its only metal on this layer has no ratio
                # here yet; its gate area is the same on every layer.
                ratio = layers.get(layer) or next(iter(layers.values()), None)
                if ratio is None:
                    continue
                partial[gate, layer] += area / ratio.gate_area_um2

        terms = collections.defaultdict(float)
        for (gate, layer), added in partial.items():
            if self.stack.is_cut(layer):
                terms[gate, layer] += added
                continue
            start = self.stack.position[layer]
            for other, ratio in self.ratios[gate].items():
                if not ratio.cut and self.stack.position[other] >= start:
                    terms[gate, other] += added
        return dict(terms)


class AntennaModel:
    """Antenna ratios of every signal net of a snapshot, as check_antennas computes them."""

    def __init__(self, kit, snapshot):
        self.rules = AntennaRules.from_kit(kit)
        self.snapshot = snapshot
        self.stack = LayerStack(_snapshot_layers(snapshot))
        self.masters = _get(snapshot, "masters")
        self.insts = _get(snapshot, "insts")
        self.nets = {_get(net, "name"): net for net in _iterate(_get(snapshot, "nets"))}
        self._cache = {}

    def pin_terms(self, terms, extra_insts=None):
        pins = []
        for inst_name, pin_name in terms:
            if inst_name == "PIN":
                continue
            inst = (extra_insts or {}).get(inst_name) or self.insts[inst_name]
            master = self.masters[_get(inst, "master")]
            pin = _get(master, "pins")[pin_name]
            gate_area = _max_area(_get(pin, "gate_area_um2"))
            diff_area = _max_area(_get(pin, "diff_area_um2"))
            is_gate = _get(pin, "direction") == "INPUT" and gate_area > 0
            shapes = [tuple(s) for s in _get(inst, "pins").get(pin_name, ())]
            pins.append(PinTerm(f"{inst_name}/{pin_name}", gate_area, diff_area, is_gate, shapes))
        return pins

    def net(self, name, shapes=None, terms=None, extra_insts=None):
        """The net's antenna graph, or that of the net with other wiring or terms."""
        if shapes is None and terms is None and extra_insts is None:
            cached = self._cache.get(name)
            if cached is not None:
                return cached
        record = self.nets[name]
        result = NetAntenna(
            name, self.stack, self.rules,
            [tuple(s) for s in (shapes if shapes is not None else _get(record, "shapes") or ())],
            self.pin_terms(terms if terms is not None else _get(record, "terms") or (), extra_insts))
        if shapes is None and terms is None and extra_insts is None:
            self._cache[name] = result
        return result

    def checked_nets(self):
        names = []
        for name, record in self.nets.items():
            if _get(record, "special"):
                continue
            if not _get(record, "shapes"):
                continue
            names.append(name)
        return sorted(names)

    def ratios(self, name):
        return self.net(name).ratios

    def violations(self, names=None):
        found = []
        for name in (self.checked_nets() if names is None else names):
            if self.cannot_violate(name):
                continue
            found.extend(self.net(name).violations())
        return found

    def cannot_violate(self, name):
        """Whether the net's whole area over its smallest gate stays under the no-diode limits.

        Every gate's ratio is at most this bound and the diode allowance
        never lowers a limit, so most nets need no graph at all.
        """
        record = self.nets[name]
        gates = [pin.gate_area for pin in self.pin_terms(_get(record, "terms") or ()) if pin.is_gate]
        if not gates:
            return True
        smallest = min(gates) * 1e6
        metal = 0.0
        cuts = collections.defaultdict(float)
        for layer, x1, y1, x2, y2 in _get(record, "shapes") or ():
            kind = self.stack.kind.get(layer)
            if kind == "ROUTING":
                metal += (x2 - x1) * (y2 - y1)
            elif kind == "CUT":
                cuts[layer] += (x2 - x1) * (y2 - y1)
        return (metal / smallest <= self.rules.metal_ratio
                and all(area / smallest <= self.rules.cut_ratio for area in cuts.values()))

    def headroom(self, name):
        """Remaining ratio per layer, the least over the net's gates."""
        least = {}
        for (gate, layer), room in self.net(name).headroom_terms().items():
            if layer not in least or room < least[layer]:
                least[layer] = room
        return least

    def candidate_cost(self, name, shapes):
        """Ratio per layer that new shapes (metal and cut) add, the most over the net's gates."""
        most = {}
        for (gate, layer), added in self.net(name).cost_terms(shapes).items():
            most[layer] = max(most.get(layer, 0.0), added)
        return most

    def headroom_terms(self, name):
        return self.net(name).headroom_terms()

    def cost_terms(self, name, shapes):
        return self.net(name).cost_terms(shapes)


def _max_area(per_layer):
    if not per_layer:
        return 0.0
    if isinstance(per_layer, dict):
        return max(float(v) for v in per_layer.values())
    if isinstance(per_layer, (int, float)):
        return float(per_layer)
    return max(float(item[-1]) for item in per_layer)


def _iterate(collection):
    if collection is None:
        return []
    if isinstance(collection, dict):
        return list(collection.values())
    return list(collection)


def _snapshot_layers(snapshot):
    layers = _get(snapshot, "layers")
    if layers is None:
        layers = _get(_get(snapshot, "meta"), "layers")
    if isinstance(layers, dict):
        return [dict(layer, name=name) if isinstance(layer, dict) and "name" not in layer else layer
                for name, layer in layers.items()]
    return list(layers)


# Repair

# A diode goes within DIODE_REACH_UM (pin centre to diode centre, Manhattan)
# of the gate it protects, or within DIODE_FAR_UM where nothing is nearer,
# and a jumper within JUMPER_REACH_UM along the wire from where the gate's
# connection enters the offending layer. The rule engine sees the layout
# within NEAR_UM of the nets being repaired.
DIODE_REACH_UM = 15.0
DIODE_FAR_UM = 40.0
JUMPER_REACH_UM = 20.0
JUMPER_STEP_UM = 0.05
NEAR_UM = 2.0
ROUTER_THREADS = 8
ROUTER_ITERATIONS = 64
SESSION_TIMEOUT = 1800
SETTLE_TIMEOUT = 600

# Stand-in costs when the run has no timing: 1 kOhm of drive into the added
# capacitance, 0.2 fF per micron of wire, and the jumper's two cuts in series
# with 10 fF of load.
STAND_IN_DRIVE_KOHM = 1.0
STAND_IN_WIRE_FF_PER_UM = 0.2
STAND_IN_DIODE_FF = 2.0
STAND_IN_LOAD_PF = 0.01


@dataclasses.dataclass
class Repair:
    net: str
    method: str
    violations: list
    wire: list = None
    jumpers: list = dataclasses.field(default_factory=list)
    diodes: list = dataclasses.field(default_factory=list)
    cost_ns: dict = dataclasses.field(default_factory=dict)
    over_budget: bool = False
    # A diode net is routed along its own former path ("own") or from a fresh
    # global route ("free"); a jumper's wire is imposed as planned.
    path: str = "own"
    after: dict = dataclasses.field(default_factory=dict)
    remaining: list = dataclasses.field(default_factory=list)

    @property
    def gates(self):
        return sorted({violation.gate for violation in self.violations})


class FillerSites:
    """Runs of filler cells in the rows, where a diode can take their sites."""

    def __init__(self, snapshot, rules):
        meta = _get(snapshot, "meta")
        site = meta["site"]
        self.site_width = site["width"]
        self.height = site["height"]
        self.rows = {row["origin"][1]: row for row in meta["rows"]}
        self.masters = _get(snapshot, "masters")
        self.rules = rules
        self.names = set(_get(snapshot, "insts"))
        self.counter = 0
        plain = [(name, master) for name, master in self.masters.items()
                 if master.get("filler") and "decap" not in name]
        self.refill = sorted(((master["width"] // self.site_width, name) for name, master in plain),
                             reverse=True)
        cells = collections.defaultdict(list)
        for inst in _get(snapshot, "insts").values():
            master = self.masters.get(inst["master"], {})
            if not master.get("filler") or inst["status"] not in ("PLACED",):
                continue
            x1, y1, x2, y2 = inst["bbox"]
            if y1 in self.rows:
                cells[y1].append((x1, x2, inst["name"], "decap" in inst["master"]))
        self.runs = {}
        for y, items in cells.items():
            items.sort()
            runs = []
            for x1, x2, name, decap in items:
                if runs and runs[-1][1] == x1:
                    runs[-1][1] = x2
                    runs[-1][2].append((x1, x2, name, decap))
                else:
                    runs.append([x1, x2, [(x1, x2, name, decap)]])
            self.runs[y] = runs

    def _name(self, prefix):
        while True:
            self.counter += 1
            name = f"{prefix}_fin_{self.counter}"
            if name not in self.names:
                self.names.add(name)
                return name

    def _origin(self, master, orient, x, y):
        width, height = self.masters[master]["width"], self.masters[master]["height"]
        box = layout.transform_rect(orient, (0, 0), [0, 0, width, height])
        return [x - box[0], y - box[1]]

    def _fill(self, start, end, y, orient):
        """Filler cells for the sites from start to end, largest first, with their spans."""
        cells = []
        x = start
        for sites, master in self.refill:
            width = sites * self.site_width
            while width and x + width <= end:
                cells.append(({"inst": self._name("FILLER"), "master": master,
                               "origin": self._origin(master, orient, x, y), "orient": orient},
                              (x, x + width)))
                x += width
        return cells if x == end else None

    def checkpoint(self):
        # take() replaces runs in a row's list and never changes a run, so
        # copies of the row lists are enough
        return {y: list(runs) for y, runs in self.runs.items()}, set(self.names), self.counter

    def restore(self, state):
        self.runs, self.names, self.counter = state

    def nearest(self, point, reach):
        """Best free position (key, y, x, run index) for the diode within reach, or None."""
        width = self.rules.diode_sites * self.site_width
        px, py = point
        best = None
        for y, runs in self.runs.items():
            cy = y + self.height / 2
            if abs(cy - py) > reach:
                continue
            for index, (x1, x2, cells) in enumerate(runs):
                if x2 - x1 < width:
                    continue
                steps = (x2 - x1 - width) // self.site_width
                k = min(max(round((px - width / 2 - x1) / self.site_width), 0), steps)
                x = x1 + k * self.site_width
                decap = any(cell[3] for cell in cells if cell[0] < x + width and cell[1] > x)
                distance = abs(x + width / 2 - px) + abs(cy - py)
                if distance <= reach:
                    key = (decap, distance, y, x)
                    if best is None or key < best[0]:
                        best = (key, y, x, index)
        return best

    def take(self, choice, net, pin):
        """The diode record for a position from nearest(), whose sites are then taken; or None."""
        _, y, x, index = choice
        width = self.rules.diode_sites * self.site_width
        orient = self.rows[y]["orientation"]
        x1, x2, cells = self.runs[y][index]
        replaced = [cell for cell in cells if cell[0] < x + width and cell[1] > x]
        left = [cell for cell in cells if cell[1] <= replaced[0][0]]
        right = [cell for cell in cells if cell[0] >= replaced[-1][1]]
        before = self._fill(replaced[0][0], x, y, orient)
        after = self._fill(x + width, replaced[-1][1], y, orient)
        if before is None or after is None:
            return None
        master = self.rules.diode_cell
        record = changes.diode_record(self._name("ANTENNA"), master,
                                      self._origin(master, orient, x, y), orient, net, pin,
                                      [cell[2] for cell in replaced], [cell for cell, _ in before + after])
        pieces = []
        if x > x1:
            pieces.append([x1, x, left + [(a, b, cell["inst"], False) for cell, (a, b) in before]])
        if x + width < x2:
            pieces.append([x + width, x2, [(a, b, cell["inst"], False) for cell, (a, b) in after] + right])
        self.runs[y][index:index + 1] = pieces
        return record

    def diode_inst(self, record):
        """The diode as a snapshot cell, for the antenna check."""
        master = self.masters[record["master"]]
        pins = {name: layout.transform_shapes(record["orient"], record["origin"], pin["shapes"])
                for name, pin in master["pins"].items()}
        return {"name": record["inst"], "master": record["master"], "pins": pins}


class JumperPlanner:
    """Breaks a wire on the offending layer near the gate and bridges the gap one layer up."""

    def __init__(self, model, snapshot, kit, engine, geometry, top_layer):
        self.model = model
        self.snapshot = snapshot
        self.kit = kit
        self.engine = engine
        self.geometry = geometry
        self.stack = model.stack
        self.top = self.stack.position[top_layer]
        self.grid = max(1, kit.length(float(kit.raw["kit"].get("manufacturing_grid", 0.005))))
        self.step = max(self.grid, kit.length(JUMPER_STEP_UM) // self.grid * self.grid)
        self.reach = kit.length(JUMPER_REACH_UM)

    def upper(self, layer):
        cut = self.stack.above(layer)
        metal = self.stack.above(cut) if cut else None
        if metal is None or self.stack.position[metal] > self.top:
            return None, None
        return cut, metal

    def via_for(self, cut, bottom, top, horizontal):
        """Single-cut via whose pads both run along the wire, the smallest first."""
        best = None
        for name, via in self.geometry.vias.items():
            if via.get("cut_layer") != cut or via.get("cuts") != 1 or via.get("kind") != "tech":
                continue
            if via["bottom"] != bottom or via["top"] != top:
                continue
            pads = {shape[0]: shape[1:] for shape in via["shapes"]}
            lengthwise = 0
            area = 0
            for layer in (bottom, top):
                x1, y1, x2, y2 = pads[layer]
                along, across = (x2 - x1, y2 - y1) if horizontal else (y2 - y1, x2 - x1)
                lengthwise += along >= across
                area += (x2 - x1) * (y2 - y1)
            key = (-lengthwise, area, name)
            if best is None or key < best[0]:
                best = (key, name, pads)
        return (best[1], best[2]) if best else (None, None)

    def plan(self, name, violations, shapes_of):
        """(new wire, jumpers, "") that repairs the violations with jumpers, or (None, [], cause)."""
        record = self.model.nets[name]
        operations = [list(op) for op in _get(record, "wire")]
        if any(op[0] not in ("PATH", "POINT", "POINT_EXT", "VIA", "TECH_VIA", "RECT") for op in operations):
            return None, [], "the wire has junctions, pins or a non-default rule"
        split = split_paths(operations, self.geometry.vias)
        if sorted(shapes_of(split)) != sorted(shapes_of(operations)):
            return None, [], "the wire changes shape when split into one path a segment"
        operations = split
        jumpers = []
        for gate in sorted({violation.gate for violation in violations}):
            antenna = self.model.net(name, shapes=shapes_of(operations))
            layers = [layer for layer, ratio in antenna.ratios.get(gate, {}).items() if ratio.violated]
            if not layers:
                continue
            metals = [layer for layer in layers if not self.stack.is_cut(layer)]
            if not metals:
                return None, [], f"{gate} breaks the cut ratio on {layers[0]}"
            layer = min(metals, key=self.stack.position.get)
            found = self.search(name, gate, layer, operations, antenna, shapes_of)
            if isinstance(found, str):
                return None, [], found
            operations, jumper = found
            jumpers.append(jumper)
        return operations, jumpers, ""

    def search(self, name, gate, layer, operations, antenna, shapes_of):
        cut, upper = self.upper(layer)
        if upper is None:
            return f"no routing layer above {layer} for a jumper"
        below = self.stack.below(layer)
        if below is None or not self.stack.is_cut(below):
            return f"{layer} is the lowest metal"
        gate_nodes = [node for node in antenna.by_layer.get(layer, ()) if gate in node.gates]
        entries = []
        for node in antenna.by_layer.get(below, ()):
            if gate not in node.gates:
                continue
            if any(_touch(r, s) for r in node.rects for g in gate_nodes for s in g.rects):
                x1 = min(r[0] for r in node.rects)
                y1 = min(r[1] for r in node.rects)
                x2 = max(r[2] for r in node.rects)
                y2 = max(r[3] for r in node.rects)
                entries.append(((x1 + x2) // 2, (y1 + y2) // 2))
        if not entries:
            return f"{gate} has no via into {layer}"
        half = self.geometry.widths[layer] // 2
        segments = [segment for segment in wire_segments(operations, self.geometry.vias)
                    if segment[1] == layer]
        rects = {segment[0]: layout.segment(layer, segment[3], _ext(segment[4]), segment[5],
                                            _ext(segment[6]), half)[1:] for segment in segments}
        own = [segment for segment in segments
               if any(_overlap_area(rects[segment[0]], r) for g in gate_nodes for r in g.rects)]
        branches = self.branches(own, entries)
        if not branches:
            return f"no straight wire of {gate} on {layer} to break"
        for branch in branches:
            found = self.try_branch(name, gate, layer, cut, upper, branch, operations, antenna, shapes_of)
            if found is not None:
                return found
        return f"no legal jumper for {gate} on {layer} within {JUMPER_REACH_UM} um"

    def branches(self, segments, entries):
        """(segment, start point, unit step, length) from each entry outwards, nearest first."""
        found = []
        seen = set()
        frontier = [(point, 0) for point in entries]
        while frontier:
            point, distance = frontier.pop(0)
            for segment in segments:
                index, _, _, start, _, end, _ = segment
                if not _on_segment(point, start, end):
                    continue
                for far in (start, end):
                    if far == point:
                        continue
                    key = (index, far)
                    if key in seen:
                        continue
                    seen.add(key)
                    length = abs(far[0] - point[0]) + abs(far[1] - point[1])
                    unit = ((far[0] > point[0]) - (far[0] < point[0]),
                            (far[1] > point[1]) - (far[1] < point[1]))
                    found.append((distance, segment, point, unit, length))
                    if distance + length < self.reach:
                        frontier.append((far, distance + length))
        found.sort(key=lambda item: (item[0], item[1][0], item[2]))
        return found

    def try_branch(self, name, gate, layer, cut, upper, branch, operations, antenna, shapes_of):
        distance, segment, start, unit, length = branch
        index, _, wire_type, first, first_op, last, last_op = segment
        horizontal = first[1] == last[1]
        via, pads = self.via_for(cut, layer, upper, horizontal)
        if via is None:
            return None
        low = pads[layer]
        along = (low[2] - low[0]) if horizontal else (low[3] - low[1])
        space = self.kit.metal(layer).min_space
        span = -(-(along + space) // self.grid) * self.grid
        before = antenna.ratios
        offset = 0
        while offset + span <= length and distance + offset <= self.reach:
            a = (start[0] + unit[0] * offset, start[1] + unit[1] * offset)
            b = (a[0] + unit[0] * span, a[1] + unit[1] * span)
            offset += self.step
            new_ops = self.edit(operations, segment, a, b, via, upper, wire_type)
            added = self.added_shapes(a, b, via, layer, upper, cut)
            if self.blocked(name, added):
                continue
            shapes = shapes_of(new_ops)
            if not self.areas_ok(shapes, added, layer, upper):
                continue
            after = self.model.net(name, shapes=shapes)
            if not self.ratios_ok(before, after.ratios, gate):
                # A jumper further out leaves a longer stub on the gate, so
                # none on this branch will do.
                return None
            jumper = {"gate": gate, "layer": layer, "cut_layer": cut, "bridge_layer": upper, "via": via,
                      "from": list(a), "to": list(b), "span": span,
                      "bridge_um": round((span + along) / self.kit.dbu, 3),
                      "gap_um": round((span - along) / self.kit.dbu, 3)}
            return new_ops, jumper
        return None

    def edit(self, operations, segment, a, b, via, upper, wire_type):
        """The wire with the segment cut between a and b, and the vias and bridge added at its end."""
        index, layer, _, first, first_op, last, last_op = segment
        near_first, near_last = sorted((a, b), key=lambda p: abs(p[0] - first[0]) + abs(p[1] - first[1]))
        edited = operations[:index]
        if near_first != first:
            edited.append(["POINT", *near_first])
        elif len(edited) >= 2 and edited[-2][0] == "PATH":
            # A path left with its start point alone goes
            del edited[-2:]
        rest = operations[index + 1:]
        if near_last != last or (rest and rest[0][0] not in layout.PATH_OPERATIONS):
            edited.append(["PATH", layer, wire_type])
            if near_last != last:
                edited.append(["POINT", *near_last])
            edited.append(list(last_op))
        edited += rest
        low, high = sorted((a, b))
        edited += [["PATH", layer, wire_type], ["POINT", *a], ["TECH_VIA", via],
                   ["PATH", layer, wire_type], ["POINT", *b], ["TECH_VIA", via],
                   ["PATH", upper, wire_type], ["POINT", *low], ["POINT", *high]]
        return edited

    def added_shapes(self, a, b, via, layer, upper, cut):
        definition = self.geometry.vias[via]
        shapes = []
        for x, y in (a, b):
            for shape_layer, x1, y1, x2, y2 in definition["shapes"]:
                shapes.append((shape_layer, x + x1, y + y1, x + x2, y + y2))
        half = self.geometry.widths[upper] // 2
        shapes.append(tuple(layout.segment(upper, a, None, b, None, half)))
        return shapes

    def blocked(self, name, added):
        die = self.engine.die
        for layer, *rect in added:
            if die is not None and not (die.x1 <= rect[0] and die.y1 <= rect[1]
                                        and rect[2] <= die.x2 and rect[3] <= die.y2):
                return True
            if self.stack.is_cut(layer):
                probe = types.SimpleNamespace(via=types.SimpleNamespace(cut_layer=layer),
                                              cut=geometry.Rect(*rect))
                if self.engine.check_cut(probe):
                    return True
            elif self.engine.check_metal(name, layer, geometry.Rect(*rect)):
                return True
        return False

    def areas_ok(self, shapes, added, layer, upper):
        for metal in (layer, upper):
            rects = [tuple(s[1:]) for s in shapes if s[0] == metal]
            pads = [tuple(s[1:]) for s in added if s[0] == metal]
            need = self.kit.metal(metal).min_area
            for group in _groups(rects, _joined):
                if any(_overlap_area(pad, r) for pad in pads for r in group) and union_area(group) < need:
                    return False
        return True

    def ratios_ok(self, before, after, gate):
        margin = 1.0 - self.model.rules.margin
        for name, layers in after.items():
            for layer, ratio in layers.items():
                old = before.get(name, {}).get(layer)
                target = ratio.limit * margin
                if ratio.value <= target:
                    continue
                if name == gate or old is None or old.violated or ratio.value > old.value + 1e-9:
                    return False
        return True


def wire_segments(operations, vias):
    """(index of the end point, layer, wire type, start, start op, end, end op) of every segment."""
    found = []
    layer = wire_type = None
    previous = previous_op = None
    for index, operation in enumerate(operations):
        kind = operation[0]
        if kind == "PATH":
            layer, wire_type, previous, previous_op = operation[1], operation[2], None, None
        elif kind in ("JUNCTION", "SHORT", "VWIRE"):
            layer, wire_type, previous, previous_op = operation[2], operation[3], None, None
        elif kind in ("POINT", "POINT_EXT"):
            point = (operation[1], operation[2])
            if previous is not None and point != previous:
                found.append((index, layer, wire_type, previous, previous_op, point, operation))
            previous, previous_op = point, operation
        elif kind in ("VIA", "TECH_VIA"):
            definition = vias[operation[1]]
            layer = definition["bottom"] if layer == definition["top"] else definition["top"]
            previous_op = ["POINT", *previous]
    return found


def split_paths(operations, vias):
    """The wire with one path for each segment, via and patch, as the detailed router writes it.

    The router's reader takes the layer of a via from the path's start, so
    it misplaces segments that follow a second via in one path.
    """
    split = []
    layer = wire_type = None
    previous = None
    for operation in operations:
        kind = operation[0]
        if kind == "PATH":
            layer, wire_type, previous = operation[1], operation[2], None
        elif kind in ("POINT", "POINT_EXT"):
            point = (operation[1], operation[2])
            if previous is not None and point != previous[0]:
                ends = sorted([(previous[0], list(previous[1])), (point, list(operation))])
                split += [["PATH", layer, wire_type], ends[0][1], ends[1][1]]
            previous = (point, operation)
        elif kind in ("VIA", "TECH_VIA"):
            definition = vias[operation[1]]
            split += [["PATH", definition["bottom"], wire_type], ["POINT", *previous[0]], list(operation)]
            layer = definition["bottom"] if layer == definition["top"] else definition["top"]
            previous = (previous[0], ["POINT", *previous[0]])
        elif kind == "RECT":
            split += [["PATH", layer, wire_type], ["POINT", *previous[0]], list(operation)]
        else:
            raise ValueError(f"cannot split a wire with {kind} operations")
    return split


def _ext(operation):
    return operation[3] if operation[0] == "POINT_EXT" else None


def _on_segment(point, start, end):
    if start[0] == end[0] == point[0]:
        return min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
    if start[1] == end[1] == point[1]:
        return min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
    return False


class Costs:
    """Delay of a diode or a jumper on its net, and the guard's budget if the run has timing."""

    def __init__(self, context):
        self.model = None
        self.budget = None
        self.kind = "stand-in"
        if _get(context.settings, "corners"):
            from alruba_fin import timing

            self.model = timing.CostModel.from_context(context)
            self.kind = "timing"
            if isinstance(context.reference, timing.TimingViews):
                self.budget = timing.run_budget(context, self.model)

    def diode(self, net, master, pin, count=1):
        if self.model is not None:
            one = self.model.diode_delay(net, master, pin)
            return {corner: value * count for corner, value in one.items()}
        return {"stand-in": STAND_IN_DRIVE_KOHM * STAND_IN_DIODE_FF * count / 1000.0}

    def jumper(self, net, jumpers):
        added = collections.defaultdict(float)
        removed = collections.defaultdict(float)
        for jumper in jumpers:
            added[jumper["bridge_layer"]] += jumper["bridge_um"]
            removed[jumper["layer"]] += jumper["gap_um"]
        cuts = 2 * len(jumpers)
        if self.model is not None:
            return self.model.jumper_delay(net, dict(added), dict(removed), cuts)
        cap = max(sum(added.values()) - sum(removed.values()), 0.0) * STAND_IN_WIRE_FF_PER_UM
        ohm = cuts * 20.0
        return {"stand-in": STAND_IN_DRIVE_KOHM * cap / 1000.0 + ohm / 1000.0 * STAND_IN_LOAD_PF / 2}

    def charge(self, net, delays):
        return self.budget.try_charge(net, delays) if self.budget is not None else True


def routing_range(snapshot):
    """Lowest and highest routing layer of the signal wiring.

    The lowest is the first layer that carries at least 1% of the wire
    length, so that pin access stubs on the first metal do not count.
    """
    lengths = collections.Counter()
    vias = _get(snapshot, "vias")
    for net in _iterate(_get(snapshot, "nets")):
        if _get(net, "special"):
            continue
        for _, layer, _, start, _, end, _ in wire_segments(_get(net, "wire") or (), vias):
            lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    if not lengths:
        raise ValueError("the snapshot has no signal wiring")
    stack = LayerStack(_snapshot_layers(snapshot))
    used = [layer for layer in stack.names if lengths.get(layer)]
    total = sum(lengths.values())
    low = next(layer for layer in used if lengths[layer] >= 0.01 * total)
    return low, used[-1]


def _locked(record, settings):
    patterns = list(_get(settings, "dont_touch") or ())
    if _get(record, "special"):
        return "special net"
    if _get(record, "dont_touch") or any(fnmatch.fnmatchcase(_get(record, "name"), p) for p in patterns):
        return "dont-touch net"
    if _get(record, "wire_type") in ("FIXED", "COVER"):
        return f"{_get(record, 'wire_type')} wiring"
    return None


def _pin_centre(snapshot, gate):
    inst, pin = gate.rsplit("/", 1)
    shapes = _get(snapshot, "insts")[inst]["pins"][pin]
    x1 = min(s[1] for s in shapes)
    y1 = min(s[2] for s in shapes)
    x2 = max(s[3] for s in shapes)
    y2 = max(s[4] for s in shapes)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def _current_database(context, folder):
    if context.records:
        if context.scratch_database is None:
            raise StepError("the run gives the antenna step no way to replay earlier records")
        return context.scratch_database(context.records, folder / "current")
    return _get(context.settings, "database")


class Session:
    """One scratch routing run: its job file, the router, and what came back."""

    def __init__(self, context, folder, number, scratch_def, layers):
        self.context = context
        self.folder = (pathlib.Path(folder) / f"session_{number}").resolve()
        self.folder.mkdir(parents=True, exist_ok=True)
        self.number = number
        self.scratch_def = pathlib.Path(scratch_def).resolve()
        self.layers = layers

    def run(self, repairs, settled=()):
        """Route the repairs with every other net held; settled repairs are in place and held."""
        settings = self.context.settings
        job = {
            "folder": str(self.folder),
            "out": str(self.folder / "result.json"),
            "lef": [str(_get(settings, "tech_lef")), *map(str, _get(settings, "cell_lef") or ())],
            "def": str(self.scratch_def),
            "routing_layers": f"{self.layers[0]}-{self.layers[1]}",
            "threads": _get(settings, "workers") or ROUTER_THREADS,
            "iterations": ROUTER_ITERATIONS,
            "targets": sorted(repair.net for repair in repairs),
            "reroute": sorted(repair.net for repair in repairs if repair.method == "diode"),
            "keep_path": sorted(repair.net for repair in repairs
                                if repair.method == "diode" and repair.path == "own"),
            "wires": {repair.net: repair.wire for repair in repairs if repair.method == "jumper"},
            "diodes": [record for repair in repairs for record in repair.diodes],
            "settled_wires": {repair.net: repair.wire for repair in settled},
            "settled_diodes": [record for repair in settled for record in repair.diodes],
        }
        path = self.folder / "job.json"
        path.write_text(json.dumps(job, sort_keys=True))
        timeout = max(60.0, min(SESSION_TIMEOUT, self.context.seconds_left()))
        self.context.openroad.run("route_session.py", ["route", path], timeout=timeout)
        return json.loads((self.folder / "result.json").read_text())


def repair_antennas(context):
    """Repairs every antenna violation of the snapshot with a jumper or a diode."""
    started = time.monotonic()
    snapshot, kit, settings = context.snapshot, context.kit, context.settings
    model = AntennaModel(kit, snapshot)
    before = model.violations()
    report = {"checked_nets": len(model.checked_nets()),
              "violations_before": _summary(before), "repairs": [], "unfixable": [],
              "moved_nets": [], "sessions": [], "jumpers_on_via_sites": 0}
    if not before:
        report["violations_after"] = _summary([])
        return StepResult([], report, time.monotonic() - started)

    from alruba_fin.rules import RuleEngine

    folder = pathlib.Path(context.workdir).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    scratch_def = folder / "scratch.def"
    tech_vias_path = folder / "tech_vias.json"
    context.openroad.run("route_session.py", ["def", _current_database(context, folder), scratch_def,
                                              tech_vias_path], timeout=SETTLE_TIMEOUT)
    tech_vias = json.loads(tech_vias_path.read_text())
    wire_geometry = layout.WireGeometry(snapshot.routing_widths(), {**tech_vias, **snapshot.vias},
                                        snapshot.meta.get("rules", {}))
    layers = routing_range(snapshot)
    engine = RuleEngine(kit, surroundings(snapshot, sorted(by_net(before)), kit.length(NEAR_UM)))
    planner = JumperPlanner(model, snapshot, kit, engine, wire_geometry, layers[1])
    sites = FillerSites(snapshot, model.rules)
    costs = Costs(context)
    report["cost_model"] = costs.kind

    violating = by_net(before)
    repairs = []
    for name in sorted(violating):
        cause = _locked(model.nets[name], settings)
        if cause is None:
            repair, cause = plan_repair(name, violating[name], snapshot, planner, sites, costs,
                                        wire_geometry.shapes)
            if repair is not None:
                repairs.append(repair)
                continue
        report["unfixable"] += [dict(v.as_dict(), cause=cause) for v in violating[name]]

    # First session: every repair at once
    done, failed = [], []
    if repairs:
        session = Session(context, folder, 1, scratch_def, layers)
        result = session.run(repairs)
        report["sessions"].append(_session_report(1, repairs, result))
        report["moved_nets"] += result["moved"]
        for repair in repairs:
            cause = check_repair(model, snapshot, sites, repair, result, wire_geometry.shapes)
            (failed if cause else done).append((repair, cause, 1))

    # Second session for what failed: a diode on its own path that the router
    # could not make is routed from a fresh global route with the same diodes;
    # any other failure gets a diode, or one more diode for each gate.
    retry = []
    for repair, cause, _ in failed:
        if repair.method == "diode" and repair.path == "own" and not repair.remaining:
            again = dataclasses.replace(repair, path="free", wire=None, after={}, remaining=[])
        else:
            again = replan(repair, snapshot, sites, costs, model.rules)
        if again is None:
            report["unfixable"] += [dict(v.as_dict(), cause=f"{repair.method} failed ({cause}), "
                                    f"no free filler sites within {DIODE_FAR_UM} um")
                                    for v in repair.violations]
        else:
            retry.append((again, cause))
    if retry:
        session = Session(context, folder, 2, scratch_def, layers)
        settled = [item[0] for item in done]
        result = session.run([item[0] for item in retry], settled=settled)
        report["sessions"].append(_session_report(2, [item[0] for item in retry], result))
        report["moved_nets"] += result["moved"]
        for repair, first_cause in retry:
            cause = check_repair(model, snapshot, sites, repair, result, wire_geometry.shapes)
            if cause:
                report["unfixable"] += [dict(v.as_dict(), cause=f"first try: {first_cause}; "
                                        f"then {repair.method}: {cause}") for v in repair.violations]
            else:
                done.append((repair, "", 2))

    # Records and figures
    records = []
    for repair, _, _ in done:
        records += repair.diodes
    for repair, _, _ in done:
        records.append(changes.wiring_record(repair.net, repair.method, repair.wire))
    for repair, _, number in done:
        for gate in repair.gates:
            # Each gate with its worst layer before and after, since a rerouted
            # gate may no longer reach the layer that it broke
            first = max((v for v in repair.violations if v.gate == gate), key=lambda v: v.value / v.limit)
            worst = max(repair.after.get(gate, {}).values(), key=lambda ratio: ratio.value / ratio.limit,
                        default=None)
            report["repairs"].append({
                "net": repair.net, "gate": gate, "method": repair.method,
                "layer": first.layer, "ratio_before": round(first.value, 3),
                "limit_before": round(first.limit, 3),
                "layer_after": worst.layer if worst else None,
                "ratio_after": round(worst.value, 3) if worst else 0.0,
                "limit_after": round(worst.limit, 3) if worst else None,
                "session": number, "path": repair.path if repair.method == "diode" else "planned",
                "cost_ns": {k: round(v, 6) for k, v in repair.cost_ns.items()},
                "over_budget": repair.over_budget})
    report["jumpers_on_via_sites"] = _via_sites_taken(engine, kit, [r for r, _, _ in done])
    report["moved_nets"] = sorted(set(report["moved_nets"]))
    report["moved_recheck"] = ("held nets cannot be spliced; none moved" if not report["moved_nets"]
                               else "moved in the scratch session only; their wiring is not spliced")
    left = [v for v in before if v.net not in {r.net for r, _, _ in done}]
    for repair, _, _ in done:
        left += [v for v in repair.remaining]
    report["violations_after"] = _summary(left)
    report["unfixable"].sort(key=lambda item: (item["net"], item["gate"], item["layer"]))
    return StepResult(records, report, time.monotonic() - started)


def by_net(violations):
    grouped = collections.defaultdict(list)
    for violation in violations:
        grouped[violation.net].append(violation)
    return grouped


def surroundings(snapshot, names, margin):
    """The part of the layout within margin of the named nets' shapes, for the rule engine.

    A jumper's shapes all lie on or next to its own net's wire, so the rest
    of a large block need not be indexed.
    """
    size = 10 * margin
    keys = set()

    def buckets(rect, grow):
        return {(i, j) for i in range((rect[0] - grow) // size, (rect[2] + grow) // size + 1)
                for j in range((rect[1] - grow) // size, (rect[3] + grow) // size + 1)}

    for name in names:
        for shape in _get(snapshot.nets[name], "shapes") or ():
            keys |= buckets(shape[1:], margin)

    def near(shapes):
        return [shape for shape in shapes if buckets(shape[1:], 0) & keys]

    nets = [{"name": net.name, "terms": net.terms, "shapes": near(net.shapes)}
            for net in snapshot.nets.values()]
    insts = [{"name": inst["name"], "obstructions": near(inst["obstructions"]),
              "pins": {pin: near(shapes) for pin, shapes in inst["pins"].items()}}
             for inst in snapshot.insts.values()]
    special = [{"net": item["net"], "shapes": near(item["shapes"])} for item in snapshot.special]
    bterms = [{"net": item["net"], "shapes": near(item["shapes"])} for item in snapshot.bterms.values()]
    fills = [fill for fill in snapshot.fills if buckets(fill[1:], 0) & keys]
    return types.SimpleNamespace(meta=snapshot.meta, nets=nets, insts=insts, special=special,
                                 bterms=bterms, fills=fills, blockages=snapshot.blockages)


def plan_repair(name, violations, snapshot, planner, sites, costs, shapes_of):
    """A jumper or a diode for every violation of a net, the cheaper in delay; or (None, cause)."""
    rules = planner.model.rules
    wire, jumpers, jumper_cause = planner.plan(name, violations, shapes_of)
    jumper_cost = costs.jumper(name, jumpers) if wire is not None else None

    gates = sorted({violation.gate for violation in violations})
    pin = _diode_pin(snapshot, rules)
    state = sites.checkpoint()
    diodes = place_diodes(name, gates, snapshot, sites, pin)
    diode_cost = costs.diode(name, rules.diode_cell, pin, len(gates)) if diodes else None

    if wire is None and diode_cost is None:
        sites.restore(state)
        return None, f"{jumper_cause}; no free filler sites within {DIODE_FAR_UM} um"
    use_jumper = diode_cost is None or (jumper_cost is not None
                                        and max(jumper_cost.values()) <= max(diode_cost.values()))
    repair = Repair(name, "jumper" if use_jumper else "diode", list(violations))
    if use_jumper:
        sites.restore(state)
        repair.wire, repair.jumpers, repair.cost_ns = wire, jumpers, jumper_cost
    else:
        repair.diodes = diodes
        repair.cost_ns = diode_cost
    repair.over_budget = not costs.charge(name, repair.cost_ns)
    return repair, ""


def replan(repair, snapshot, sites, costs, rules):
    """A diode where the jumper failed, or one more diode for each gate where a diode did not do.

    A rerouted net can leave a gate over its limit that was not before, so
    that gate gets a diode too.
    """
    pin = _diode_pin(snapshot, rules)
    gates = sorted(set(repair.gates) | {violation.gate for violation in repair.remaining})
    diodes = place_diodes(repair.net, gates, snapshot, sites, pin)
    if not diodes:
        return None
    again = Repair(repair.net, "diode", repair.violations, path="free")
    again.diodes = (repair.diodes if repair.method == "diode" else []) + diodes
    again.cost_ns = costs.diode(repair.net, rules.diode_cell, pin, len(again.diodes))
    again.over_budget = not costs.charge(repair.net, again.cost_ns)
    return again


def place_diodes(net, gates, snapshot, sites, pin):
    """One diode next to each gate, or none if a gate has no free sites in reach."""
    state = sites.checkpoint()
    dbu = snapshot.meta["dbu_per_micron"]
    diodes = []
    for gate in gates:
        # A macro pin sits behind the macro's halo, where the nearest rows may
        # lie further out; the antenna check after routing decides whether a
        # far diode joins the gate early enough.
        centre = _pin_centre(snapshot, gate)
        choice = sites.nearest(centre, dbu * DIODE_REACH_UM) or sites.nearest(centre, dbu * DIODE_FAR_UM)
        record = sites.take(choice, net, pin) if choice is not None else None
        if record is None:
            sites.restore(state)
            return []
        diodes.append(record)
    return diodes


def _diode_pin(snapshot, rules):
    master = snapshot.masters[rules.diode_cell]
    pins = [name for name, pin in master["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"]
    if len(pins) != 1:
        raise ValueError(f"{rules.diode_cell} has signal pins {pins}, not one")
    return pins[0]


def check_repair(model, snapshot, sites, repair, result, shapes_of):
    """Why a routed repair does not hold (empty when it does); sets its wire and ratios."""
    if repair.method == "diode":
        # What the router did, not what was planned
        repair.path = "own" if repair.net in result.get("own_path", []) else "free"
    if repair.net in result["unrouted"] or repair.net not in result["wires"]:
        return "the router left the net unrouted"
    markers = [m for m in result["markers"] if repair.net in m["sources"]]
    if markers:
        first = markers[0]
        return f"router check: {first['type']} on {first['layer']} at {first['box']}"
    repair.wire = result["wires"][repair.net]
    record = model.nets[repair.net]
    terms = list(_get(record, "terms")) + [[d["inst"], d["pin"]] for d in repair.diodes]
    extra = {d["inst"]: sites.diode_inst(d) for d in repair.diodes}
    shapes = shapes_of(repair.wire)
    pins = {}
    for inst, pin in terms:
        if inst == "PIN":
            pins[inst, pin] = _get(snapshot, "bterms")[pin]["shapes"]
        else:
            pins[inst, pin] = (extra.get(inst) or _get(snapshot, "insts")[inst])["pins"][pin]
    stack = model.stack
    neighbours = {cut: (stack.below(cut), stack.above(cut)) for cut in stack.names if stack.is_cut(cut)}
    open_pins = layout.open_terms(shapes, pins, neighbours)
    if open_pins:
        return f"the router left {'/'.join(open_pins[0])} unconnected"
    antenna = model.net(repair.net, shapes=shapes, terms=terms, extra_insts=extra)
    repair.after = antenna.ratios
    repair.remaining = antenna.violations()
    if repair.remaining:
        first = repair.remaining[0]
        return f"{first.gate} still at {first.value:.1f} on {first.layer} (limit {first.limit:.0f})"
    return ""


def _session_report(number, repairs, result):
    return {"session": number, "targets": len(repairs),
            "jumpers": sum(1 for r in repairs if r.method == "jumper"),
            "diodes": sum(len(r.diodes) for r in repairs),
            "jumpers_kept_as_planned": len(result["kept"]), "targets_changed": len(result["changed"]),
            "diode_nets_on_own_path": len(result.get("own_path", [])),
            "router_markers": len(result["markers"]), "held_nets": result["held"],
            "moved_nets": len(result["moved"]), "seconds": result["seconds"]}


def _summary(violations):
    nets = sorted({v.net for v in violations})
    return {"nets": len(nets), "pins": len({(v.net, v.gate) for v in violations}),
            "list": [v.as_dict() for v in violations]}


def _via_sites_taken(engine, kit, repairs):
    """Jumpers with a new cut within a second-cut pitch and a cut space of an existing cut."""
    count = 0
    for repair in repairs:
        for jumper in repair.jumpers:
            layer = jumper["cut_layer"]
            rules = kit.cut(layer)
            half = rules.width // 2
            near = [engine.index.query(layer, geometry.Rect(x - half, y - half, x + half, y + half),
                                       rules.pitch + rules.space) for x, y in (jumper["from"], jumper["to"])]
            count += any(near)
    return count
# Agreement with check_antennas

def compare(model, reference, tolerance=0.006):
    """Differences between our ratios and check_antennas' report (alruba_fin/odb/check_antennas.py).

    The report prints two decimals, so a figure agrees when it is within
    tolerance (plus a millionth of its value for the large PWL limits).
    """
    differences = []
    compared = 0
    nets = reference["nets"]
    for name in sorted(set(nets) | set(model.checked_nets())):
        ours = model.ratios(name) if name in model.nets else {}
        theirs = nets.get(name, {})
        for gate in sorted(set(ours) | set(theirs)):
            for layer in sorted(set(ours.get(gate, {})) | set(theirs.get(gate, {}))):
                mine = ours.get(gate, {}).get(layer)
                entry = theirs.get(gate, {}).get(layer)
                if mine is None or entry is None:
                    differences.append({"net": name, "gate": gate, "layer": layer,
                                        "figure": "presence", "ours": mine is not None,
                                        "check_antennas": entry is not None})
                    continue
                limit_key = "partial_limit" if mine.cut else "cumulative_limit"
                pairs = [("partial", mine.partial), ("cumulative", mine.cumulative),
                         (limit_key, mine.limit)]
                for key, value in pairs:
                    if key not in entry:
                        continue
                    compared += 1
                    if abs(entry[key] - value) > tolerance + 1e-6 * abs(value):
                        differences.append({"net": name, "gate": gate, "layer": layer, "figure": key,
                                            "ours": round(value, 4), "check_antennas": entry[key]})
    ours_violating = sorted({v.net for v in model.violations()})
    theirs_violating = sorted(reference["violations"])
    return {"figures": compared, "differences": differences,
            "violating_nets": {"ours": len(ours_violating), "check_antennas": len(theirs_violating)},
            "violating_nets_differ": sorted(set(ours_violating) ^ set(theirs_violating))}


def main(argv=None):
    import argparse
    import sys

    from alruba_fin.kit import load_kit
    from alruba_fin.snapshot import load_snapshot

    parser = argparse.ArgumentParser(prog="python3 -m alruba_fin.antenna")
    sub = parser.add_subparsers(dest="command", required=True)
    agree = sub.add_parser("compare", help="compare our ratios with check_antennas' report")
    agree.add_argument("snapshot")
    agree.add_argument("reference", help="JSON written by alruba_fin/odb/check_antennas.py")
    agree.add_argument("--kit", default=str(KIT_FILE))
    agree.add_argument("--out")
    args = parser.parse_args(argv)

    started = time.monotonic()
    model = AntennaModel(load_kit(args.kit), load_snapshot(args.snapshot))
    result = compare(model, json.loads(pathlib.Path(args.reference).read_text()))
    result["seconds"] = round(time.monotonic() - started, 1)
    if args.out:
        pathlib.Path(args.out).write_text(json.dumps(result, indent=1))
    print(f"{result['figures']} figures compared, {len(result['differences'])} differ; "
          f"violating nets: ours {result['violating_nets']['ours']}, "
          f"check_antennas {result['violating_nets']['check_antennas']}; {result['seconds']} s")
    for difference in result["differences"][:20]:
        print(json.dumps(difference))
    if result["figures"] == 0 or result["differences"] or result["violating_nets_differ"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
