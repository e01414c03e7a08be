"""Database-free layout helpers shared by the exporter, replay and the core."""

import hashlib
import json

# Orientation of a placed master: where a master point (x, y) lands before the
# instance origin is added, as in OpenDB's dbTransform
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}

WIRE_TYPES = ("NONE", "COVER", "FIXED", "ROUTED", "NOSHIELD")
PATH_OPERATIONS = ("PATH", "JUNCTION", "SHORT", "VWIRE")


def compact(data):
    return json.dumps(data, separators=(",", ":"), sort_keys=True)


def transform_rect(orient, origin, rect):
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return [min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1]]


def transform_shapes(orient, origin, shapes):
    return [[shape[0], *transform_rect(orient, origin, shape[1:])] for shape in shapes]


def fingerprint(block, die, insts, nets, fills):
    """sha256 of the canonical text of a block.

    insts holds (name, master, origin, orient, status), nets holds
    (name, type, wire operations) and fills holds layer shapes.
    """
    digest = hashlib.sha256()
    digest.update(f"block {block}\ndie {compact(list(die))}\n".encode())
    for name, master, origin, orient, status in sorted(insts):
        digest.update(f"inst {name} {master} {origin[0]} {origin[1]} {orient} {status}\n".encode())
    for name, kind, operations in sorted(nets, key=lambda net: net[0]):
        digest.update(f"net {name} {kind} {compact(operations)}\n".encode())
    for shape in sorted(list(fill) for fill in fills):
        digest.update(f"fill {compact(shape)}\n".encode())
    return "sha256:" + digest.hexdigest()


class WireGeometry:
    """Turns wire operations into layer shapes the way OpenDB's shape iterator does.

    widths maps routing layers to wire width, vias maps via names to their
    definitions (bottom, top, relative shapes) and rules maps non-default rule
    names to per-layer widths.
    """

    def __init__(self, widths, vias, rules=None):
        self.widths = widths
        self.vias = vias
        self.rules = rules or {}

    def shapes(self, operations):
        shapes, _ = self.walk(operations)
        return shapes

    def vias_of(self, operations):
        _, vias = self.walk(operations)
        return vias

    def walk(self, operations):
        shapes, _, vias = self.walk_with_owners(operations)
        return shapes, vias

    def walk_with_owners(self, operations):
        """Shapes, the index of the operation that made each, and the vias."""
        shapes = []
        owners = []
        vias = []
        layer = None
        half = 0
        count = 0
        previous = None
        previous_ext = None
        # OpenDB keeps a rule's width once it has seen one, also across paths
        rule_width = False

        for index, operation in enumerate(operations):
            kind = operation[0]

            if kind in ("PATH", "SHORT", "VWIRE"):
                layer = operation[1] if kind == "PATH" else operation[2]
                half = self.widths[layer] // 2
                count = 0
                continue

            if kind == "JUNCTION":
                layer = operation[2]
                half = self.widths[layer] // 2
                count = 0
                previous_ext = None
                continue

            if kind == "RULE":
                half = self.rules[operation[1]][layer] // 2
                rule_width = True
                continue

            if kind in ("POINT", "POINT_EXT"):
                x, y = operation[1], operation[2]
                ext = operation[3] if kind == "POINT_EXT" else None
                if count == 0:
                    count = 1
                    previous = (x, y)
                    previous_ext = ext
                    continue
                count += 1
                if (x, y) == previous:
                    if ext is not None:
                        previous_ext = ext
                    elif previous_ext is not None:
                        previous_ext = None
                    elif count > 1:
                        shapes.append(segment(layer, previous, previous_ext, previous, None, half))
                        owners.append(index)
                    continue
                shapes.append(segment(layer, previous, previous_ext, (x, y), ext, half))
                owners.append(index)
                previous = (x, y)
                previous_ext = ext
                continue

            if kind in ("VIA", "TECH_VIA"):
                definition = self.vias[operation[1]]
                if layer == definition["top"]:
                    layer = definition["bottom"]
                else:
                    layer = definition["top"]
                if not rule_width:
                    half = self.widths[layer] // 2
                previous_ext = None
                x, y = previous
                for shape_layer, x1, y1, x2, y2 in definition["shapes"]:
                    shapes.append([shape_layer, x + x1, y + y1, x + x2, y + y2])
                    owners.append(index)
                vias.append({"op": index, "name": operation[1], "x": x, "y": y,
                             "cut_layer": definition["cut_layer"], "cuts": definition["cuts"]})
                continue

            if kind == "RECT":
                x, y = previous
                shapes.append([layer, x + operation[1], y + operation[2],
                               x + operation[3], y + operation[4]])
                owners.append(index)
                continue

        return shapes, owners, vias


def segment(layer, start, start_ext, end, end_ext, half):
    (x1, y1), (x2, y2) = start, end
    low_ext, high_ext = start_ext, end_ext
    if (x1, y1) > (x2, y2):
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
        low_ext, high_ext = end_ext, start_ext
    low = half if low_ext is None else low_ext
    high = half if high_ext is None else high_ext
    if x1 == x2 and y1 == y2:
        return [layer, x1 - half, y1 - half, x1 + half, y1 + half]
    if x1 == x2:
        return [layer, x1 - half, y1 - low, x1 + half, y2 + high]
    if y1 == y2:
        return [layer, x1 - low, y1 - half, x2 + high, y1 + half]
    raise ValueError(f"diagonal wire segment on {layer} from {start} to {end}")


# Connectivity
def touch(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        parent = self.parent
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


def _sweep(first, second, shapes, groups):
    """Joins every touching pair between two index lists (one list: within it)."""
    events = [(shapes[index][1], 0, index) for index in first]
    if second is not None:
        events += [(shapes[index][1], 1, index) for index in second]
    events.sort()
    active = ([], [])
    for _, side, index in events:
        shape = shapes[index]
        left = shape[1]
        others = active[0] if second is None else active[1 - side]
        kept = []
        for other in others:
            if shapes[other][3] < left:
                continue
            kept.append(other)
            if touch(shape, shapes[other]):
                groups.join(index, other)
        others[:] = kept
        active[side].append(index)


def open_terms(wire_shapes, terms, cut_neighbours, owners=None):
    """Terms that the wire does not join to the rest of the net.

    terms maps a term key to its layer shapes; cut_neighbours maps each cut
    layer to the layers below and above it. With owners (the operation that
    made each wire shape) the shapes of one via are joined as made, and cut
    shapes need no search. The terms of the component that reaches most terms
    count as joined; every other term is returned, sorted.
    """
    keys = sorted(key for key, shapes in terms.items() if shapes)
    if len(keys) < 2:
        return []
    shapes = list(wire_shapes)
    owner = [None] * len(shapes)
    for key in keys:
        for shape in terms[key]:
            shapes.append(shape)
            owner.append(key)
    groups = Groups(len(shapes))
    if owners is not None:
        made = {}
        for index, operation in enumerate(owners):
            if operation in made:
                groups.join(made[operation], index)
            else:
                made[operation] = index
    by_layer = {}
    for index, shape in enumerate(shapes):
        by_layer.setdefault(shape[0], []).append(index)
    for layer, indices in by_layer.items():
        if owners is None or layer not in cut_neighbours:
            _sweep(indices, None, shapes, groups)
    if owners is None:
        for cut, neighbours in cut_neighbours.items():
            if cut not in by_layer:
                continue
            for neighbour in neighbours:
                if neighbour in by_layer:
                    _sweep(by_layer[cut], by_layer[neighbour], shapes, groups)

    reached = {}
    for index, key in enumerate(owner):
        if key is not None:
            reached.setdefault(groups.find(index), set()).add(key)
    best = min(reached.values(), key=lambda found: (-len(found), min(found)))
    return sorted(key for key in keys if key not in best)


def via_positions(operations):
    """(operation index, via name, x, y) of every via in a wire."""
    found = []
    point = None
    for index, operation in enumerate(operations):
        kind = operation[0]
        if kind in ("POINT", "POINT_EXT"):
            point = (operation[1], operation[2])
        elif kind in ("VIA", "TECH_VIA"):
            if point is None:
                raise ValueError(f"via {operation[1]} at operation {index} has no point")
            found.append((index, operation[1], point[0], point[1]))
    return found


def path_wire_type(operations, index):
    """Wire type of the path that holds the operation at index."""
    for position in range(index, -1, -1):
        if operations[position][0] in PATH_OPERATIONS:
            return operations[position][-1]
    return None
