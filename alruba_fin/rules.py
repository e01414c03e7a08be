"""Design rules of the kit file applied to second-cut candidates."""

import dataclasses

from .geometry import GridIndex, Rect, contains, distance_squared, gaps, neck, run_length, touches, uncovered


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


@dataclasses.dataclass(frozen=True)
class Block:
    """Why a candidate or a pair of candidates breaks the rules."""

    rule: str
    layer: str
    other: dict = None

    def report(self):
        entry = {"rule": self.rule, "layer": self.layer}
        if self.other:
            entry["other"] = self.other
        return entry


def shape_label(layer, rect, owner, kind):
    entry = {"kind": kind, "layer": layer, "rect": list(rect)}
    if owner is not None:
        entry["net"] = owner
    return entry


class RuleEngine:
    """The layout around the vias, with the one-shape and two-shape rules.

    Narrow shapes, wide shapes (those that select a wider row of a spacing
    table) and fill sit in separate indexes, so that a query reaches only
    as far as the largest space that can apply to each group.
    """

    def __init__(self, kit, snapshot, bucket=1000):
        self.kit = kit
        meta = _get(snapshot, "meta") or {}
        self.dbu = int(_get(meta, "dbu_per_micron", kit.dbu) or kit.dbu)
        if self.dbu != kit.dbu:
            raise ValueError(f"snapshot has {self.dbu} units per micron, the kit {kit.dbu}")
        die = _get(meta, "die")
        self.die = Rect(*die) if die else None
        self.cut_layers = set(kit.cut_layers())
        self.metal_layers = set(kit.metal_layers())
        self.layers = self.cut_layers | self.metal_layers
        self.index = GridIndex(bucket)
        self.wide = GridIndex(bucket * 4)
        self.fills = GridIndex(bucket * 4)
        self.fill_space = kit.fill["metal"].space_to_metal if "metal" in kit.fill else 0
        self._adjacent_cache = {}
        self._enclosure_cache = {}
        self.cut_numbers = {layer: [] for layer in self.cut_layers}
        self.wide_bounds = {layer: self.kit.metal(layer).spacing_widths[1] for layer in self.metal_layers
                            if len(self.kit.metal(layer).spacing_widths) > 1}
        self._load(snapshot)

    # Loading
    def add(self, layer, rect, owner, kind):
        if layer not in self.layers:
            return None
        if kind == "fill":
            return self.fills.add(layer, rect, owner, kind)
        if self.is_wide(layer, rect):
            return self.wide.add(layer, rect, owner, kind)
        number = self.index.add(layer, rect, owner, kind)
        if layer in self.cut_layers and kind == "cut":
            self.cut_numbers[layer].append(number)
        return number

    def _load(self, snapshot):
        pin_nets = {}
        cut_layers = self.cut_layers
        for net in _records(_get(snapshot, "nets")):
            name = _get(net, "name")
            for term in _get(net, "terms") or ():
                pin_nets[(term[0], term[1])] = name
            for layer, *rect in _get(net, "shapes") or ():
                self.add(layer, rect, name, "cut" if layer in cut_layers else "wire")
        insts = _get(snapshot, "insts")
        for key, inst in (insts.items() if isinstance(insts, dict) else ((None, inst) for inst in insts or ())):
            name = _get(inst, "name", key)
            for pin, shapes in sorted((_get(inst, "pins") or {}).items()):
                owner = pin_nets.get((name, pin))
                for layer, *rect in shapes:
                    self.add(layer, rect, owner, "cut" if layer in self.cut_layers else "pin")
            for layer, *rect in _get(inst, "obstructions") or ():
                self.add(layer, rect, None, "obstruction")
        for special in _records(_get(snapshot, "special")):
            owner = _get(special, "net")
            for layer, *rect in _get(special, "shapes") or ():
                self.add(layer, rect, owner, "cut" if layer in self.cut_layers else "supply")
        for bterm in _records(_get(snapshot, "bterms")):
            owner = _get(bterm, "net")
            for layer, *rect in _get(bterm, "shapes") or ():
                self.add(layer, rect, owner, "pin")
        for fill in _records(_get(snapshot, "fills")):
            layer, *rect = fill if not isinstance(fill, dict) else [fill["layer"], *fill["rect"]]
            self.add(layer, rect, None, "fill")
        for blockage in _records(_get(snapshot, "blockages")):
            layer = _get(blockage, "layer")
            rect = _get(blockage, "rect")
            if layer and rect:
                self.add(layer, rect, None, "blockage")

    # Queries
    def is_wide(self, layer, rect):
        bound = self.wide_bounds.get(layer)
        return bound is not None and min(rect[2] - rect[0], rect[3] - rect[1]) >= bound

    def neighbourhood(self, boxes):
        """Shapes near the given boxes by layer, those that cover every candidate of a via.

        Boxes come as {layer: (box, whether a new shape there is wide)}.
        Returns {layer: (index numbers, wide numbers, fill numbers)} for the
        checks to filter instead of querying. Narrow shapes need only the
        least space of the layer, since a wider row of its spacing table
        takes a wide shape.
        """
        near = {}
        for layer, (box, wide) in boxes.items():
            if layer in self.cut_layers:
                rules = self.kit.cut(layer)
                margin = max(rules.space, rules.array_space, rules.adjacent_within)
                near[layer] = (self.index.query(layer, box, margin), [], [])
                continue
            metal = self.kit.metal(layer)
            near[layer] = (self.index.query(layer, box, metal.max_space if wide else metal.min_space),
                           self.wide.query(layer, box, metal.max_space) if len(self.wide) else [],
                           self.fills.query(layer, box, self.fill_space) if len(self.fills) else [])
        return near

    def _numbers(self, which, layer, rect, margin, near):
        """Shape numbers of one index near a rectangle, from a neighbourhood where one is given."""
        index = (self.index, self.wide, self.fills)[which]
        if near is None or layer not in near:
            return index.query(layer, rect, margin) if len(index) else []
        rects = index.rects
        x1, y1, x2, y2 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
        return [number for number in near[layer][which]
                if rects[number][0] <= x2 and x1 <= rects[number][2]
                and rects[number][1] <= y2 and y1 <= rects[number][3]]

    def adjacent_cuts(self, layer, rect, exclude=(), near=None):
        """Existing cuts adjacent to a cut rectangle: (all within reach, those also too close)."""
        rules = self.kit.cut(layer)
        within2 = rules.adjacent_within * rules.adjacent_within
        close2 = rules.adjacent_space * rules.adjacent_space
        adjacent, close = [], []
        for number in self._numbers(0, layer, rect, rules.adjacent_within, near):
            if number in exclude:
                continue
            other = self.index.rects[number]
            if other == rect:
                continue
            d2 = distance_squared(rect, other)
            if d2 < within2:
                adjacent.append(number)
                if d2 < close2:
                    close.append(number)
        return adjacent, close

    def array_neighbours(self, layer, rect, near=None):
        """Existing cuts within the array space of a cut in both axes, which merge with it into a cluster."""
        space = self.kit.cut(layer).array_space
        found = []
        for number in self._numbers(0, layer, rect, space, near):
            other = self.index.rects[number]
            if other != rect:
                found.append(number)
        return found

    def existing_adjacency(self, number):
        """Neighbours of an existing cut, from a query of its own (a neighbourhood of a via may not reach them)."""
        cached = self._adjacent_cache.get(number)
        if cached is None:
            layer, rect = self.index.layers[number], self.index.rects[number]
            cached = self.adjacent_cuts(layer, rect, exclude=(number,))
            self._adjacent_cache[number] = cached
        return cached

    def label(self, number, index=None):
        index = index or self.index
        return shape_label(index.layers[number], index.rects[number], index.owners[number], index.kinds[number])

    # One new shape against the layout
    def check_alone(self, candidate, near=None):
        """The first rule that the candidate breaks alone, or None."""
        via = candidate.via
        if self.die is not None:
            for layer, rect in [(via.cut_layer, candidate.cut)] + list(candidate.added):
                if not (self.die.x1 <= rect[0] and self.die.y1 <= rect[1]
                        and rect[2] <= self.die.x2 and rect[3] <= self.die.y2):
                    return Block("die area", layer, {"kind": "die", "rect": list(self.die)})
        block = self.check_enclosure(candidate)
        if block:
            return block
        block = self.check_cut(candidate, near)
        if block:
            return block
        for layer, rect in candidate.added:
            block = self.check_metal(via.net, layer, rect, candidate.pads.get(layer, (rect,)), near)
            if block:
                return block
        return None

    def check_enclosure(self, candidate):
        """Each cut inside one pad rectangle with side enclosure, and endcaps on one axis.

        The answer depends on the via's definition, the step and the pads
        alone, so it is kept for every via of the same kind.
        """
        via = candidate.via
        key = (via.name, candidate.offset, candidate.style)
        if key not in self._enclosure_cache:
            self._enclosure_cache[key] = self._enclosure(candidate)
        return self._enclosure_cache[key]

    def _enclosure(self, candidate):
        via = candidate.via
        rules = self.kit.cut(via.cut_layer)
        for layer, side, key in ((via.bottom, rules.enclosure_below, "enclosure_below"),
                                 (via.top, rules.enclosure_above, "enclosure_above")):
            pads = candidate.pads.get(layer, ())
            for cut in (via.cut, candidate.cut):
                found = None
                for pad in pads:
                    left, right = cut[0] - pad[0], pad[2] - cut[2]
                    bottom, top = cut[1] - pad[1], pad[3] - cut[3]
                    if min(left, right, bottom, top) < side:
                        found = found or key
                        continue
                    if min(left, right) < rules.endcap and min(bottom, top) < rules.endcap:
                        found = found or "endcap"
                        continue
                    found = "ok"
                    break
                if found != "ok":
                    return Block(rules.name(found or key), layer)
        return None

    def check_cut(self, candidate, near=None):
        via = candidate.via
        layer = via.cut_layer
        rules = self.kit.cut(layer)
        cut = candidate.cut
        space2 = rules.space * rules.space
        for number in self._numbers(0, layer, cut, rules.space, near):
            if distance_squared(cut, self.index.rects[number]) < space2:
                return Block(rules.name("space"), layer, self.label(number))

        # ADJACENTCUTS: the new cut, and each existing cut that it joins
        adjacent, close = self.adjacent_cuts(layer, cut, near=near)
        limit = rules.adjacent_cuts
        if len(adjacent) >= limit and close:
            return Block(rules.name("adjacent_cuts"), layer, self.label(adjacent[limit - 1]))
        close_set = set(close)
        for number in adjacent:
            other_adjacent, other_close = self.existing_adjacency(number)
            if len(other_adjacent) + 1 >= limit and (other_close or number in close_set):
                return Block(rules.name("adjacent_cuts"), layer, self.label(number))
        return None

    def check_metal(self, net, layer, rect, pads=None, near=None):
        metal = self.kit.metal(layer)
        pads = pads or (rect,)
        same = []
        narrow = metal.max_space if self.is_wide(layer, rect) else metal.min_space
        for which, index, margin in ((0, self.index, narrow), (1, self.wide, metal.max_space)):
            wide = which == 1
            for number in self._numbers(which, layer, rect, margin, near):
                owner = index.owners[number]
                other = index.rects[number]
                if owner == net and owner is not None:
                    same.append((number, index))
                    continue
                block = self._other_net(metal, rect, other, net, layer, wide=wide)
                if block:
                    return Block(block, layer, self.label(number, index))
        if same:
            rects = [index.rects[number] for number, index in same]
            suspect = [(number, index) for number, index in same
                       if index.rects[number] not in pads
                       and any(self._same_net(metal, layer, pad, index.rects[number], rects) for pad in pads)]
            if suspect:
                name = merged_violation(metal, rects, [[rect]])
                if name:
                    number, index = suspect[0]
                    return Block(name, layer, self.label(number, index))
        if self.fill_space:
            fill2 = self.fill_space * self.fill_space
            for number in self._numbers(2, layer, rect, self.fill_space, near):
                if distance_squared(rect, self.fills.rects[number]) < fill2:
                    return Block(self.kit.fill["metal"].names.get("space_to_metal", "fill space"), layer,
                                 self.label(number, self.fills))
        return None

    def stub(self, candidate, near=None):
        """Added metal per layer that does not lie on the net's own wires or pins.

        Slivers thinner than a tenth of the layer's width are left out: a pad
        is 0.01 um wider than the wire it sits on, and its stretch along the
        wire is on-track all the same.
        """
        net = candidate.via.net
        found = {}
        for layer, rect in candidate.added:
            covers = []
            for which, index in ((0, self.index), (1, self.wide)):
                for number in self._numbers(which, layer, rect, 0, near):
                    if index.owners[number] == net:
                        covers.append(index.rects[number])
            sliver = self.kit.metal(layer).width // 10
            found[layer] = found.get(layer, 0) + sum(piece.area for piece in uncovered(rect, covers)
                                                     if piece.short_side >= sliver)
        return found

    def still_blocked(self, candidate, block):
        """Whether a candidate's new metal breaks the same rule against the same other shape.

        Used to refuse pad variants quickly; shapes of the candidate's own net
        need the full check.
        """
        other = block.other
        if not other or other.get("kind") == "die" or other.get("net") == candidate.via.net:
            return False
        metal = self.kit.metal(block.layer)
        rect = Rect(*other["rect"])
        if other.get("kind") == "fill":
            return any(distance_squared(piece, rect) < self.fill_space * self.fill_space
                       for layer, piece in candidate.added if layer == block.layer)
        wide = self.is_wide(block.layer, rect)
        return any(self._other_net(metal, piece, rect, candidate.via.net, block.layer, wide=wide) == block.rule
                   for layer, piece in candidate.added if layer == block.layer)

    def same_net_shapes(self, net, layer, rect, margin):
        found = []
        for index in (self.index, self.wide):
            for number in index.query(layer, rect, margin):
                if index.owners[number] == net:
                    found.append(index.rects[number])
        return found

    @staticmethod
    def _same_net(metal, layer, rect, other, near=()):
        """Whether two shapes of one net might meet in a narrow neck or leave a notch.

        Shapes of one net merge, and a third shape may fill the neck or the
        gap, so a suspect pair goes on to the check of the merged polygon.
        A gap that another shape of the net bridges over its whole run is no notch.
        """
        if touches(rect, other):
            width = neck(rect, other)
            return width is not None and width < metal.width
        if distance_squared(rect, other) >= metal.min_space * metal.min_space:
            return False
        dx, dy = gaps(rect, other)
        if dx > 0 and dy > 0:
            return True
        if dx > 0:
            bridge = (min(rect[2], other[2]), max(rect[1], other[1]), max(rect[0], other[0]), min(rect[3], other[3]))
        else:
            bridge = (max(rect[0], other[0]), min(rect[3], other[3]), min(rect[2], other[2]), max(rect[1], other[1]))
        return not any(contains(shape, bridge) for shape in near)

    def _other_net(self, metal, rect, other, net, layer, wide=False):
        if touches(rect, other):
            return metal.spacing_names[0][0]
        d2 = distance_squared(rect, other)
        width = max(min(rect[2] - rect[0], rect[3] - rect[1]), min(other[2] - other[0], other[3] - other[1]))
        farthest, _ = metal.spacing(width, 1 << 40)
        if d2 >= farthest * farthest:
            return None
        required, name = metal.spacing(width, run_length(rect, other))
        if wide and required < farthest:
            required, name = metal.spacing(width, self._extended_run(net, layer, rect, other))
        if d2 < required * required:
            return name
        return None

    def _extended_run(self, net, layer, rect, other):
        """Parallel run of the net's merged edge that faces another shape.

        The added rectangle's facing edge joins edges of the net's own shapes
        on the same line and side, which lengthens the run that selects the
        table column.
        """
        dx, dy = gaps(rect, other)
        if dx > 0 and dy > 0:
            return 0
        vertical = dx > 0
        if vertical:
            outward = other[0] >= rect[2]
            line = rect[2] if outward else rect[0]
            low, high = rect[1], rect[3]
            strip = Rect(line, min(low, other[1]), line, max(high, other[3]))
        else:
            outward = other[1] >= rect[3]
            line = rect[3] if outward else rect[1]
            low, high = rect[0], rect[2]
            strip = Rect(min(low, other[0]), line, max(high, other[2]), line)
        edge = (2 if outward else 0) + (0 if vertical else 1)
        pieces = []
        for index in (self.index, self.wide):
            for number in index.query(layer, strip):
                shape = index.rects[number]
                if index.owners[number] == net and shape[edge] == line:
                    pieces.append((shape[1], shape[3]) if vertical else (shape[0], shape[2]))
        changed = True
        while changed:
            changed = False
            for start, end in pieces:
                if start <= high and end >= low and (start < low or end > high):
                    low, high = min(low, start), max(high, end)
                    changed = True
        if vertical:
            return max(min(high, other[3]) - max(low, other[1]), 0)
        return max(min(high, other[2]) - max(low, other[0]), 0)

    # Two new shapes
    def conflict(self, first, second):
        """The rule two candidates of different vias break together, or None."""
        a, b = first.via, second.via
        if a.cut_layer == b.cut_layer:
            rules = self.kit.cut(a.cut_layer)
            if distance_squared(first.cut, second.cut) < rules.space * rules.space:
                return Block(rules.name("space"), a.cut_layer)
        for layer, rect in first.added:
            for other_layer, other in second.added:
                if other_layer != layer:
                    continue
                metal = self.kit.metal(layer)
                if a.net == b.net:
                    name = None
                    if any(self._same_net(metal, layer, one, two)
                           for one in first.pads[layer] for two in second.pads[layer]):
                        around = Rect(*rect).grown(metal.min_space)
                        base = self.same_net_shapes(a.net, layer, around, metal.min_space)
                        base += self.same_net_shapes(a.net, layer, Rect(*other).grown(metal.min_space),
                                                     metal.min_space)
                        name = merged_violation(metal, base, [[rect], [other]], together=True)
                else:
                    name = self._pair_space(metal, rect, other)
                if name:
                    return Block(name, layer)
        return None

    @staticmethod
    def _pair_space(metal, rect, other):
        if touches(rect, other):
            return metal.spacing_names[0][0]
        width = max(Rect(*rect).short_side, Rect(*other).short_side)
        required, name = metal.spacing(width, run_length(rect, other))
        if distance_squared(rect, other) < required * required:
            return name
        return None

    def reach(self, layer):
        """How far apart two new shapes on a layer can still break a rule together."""
        if layer in self.cut_layers:
            rules = self.kit.cut(layer)
            return max(rules.space, rules.adjacent_within)
        return self.kit.metal(layer).max_space


def _pairs(region, metal):
    width = {str(pair) for pair in region.width_check(metal.width).each()}
    space = {str(pair) for pair in region.space_check(metal.min_space).each()}
    return width, space


def merged_violation(metal, base, additions, together=False):
    """Width or space rule that added rectangles break in the merged polygons of one net.

    With together set, only markers that appear with all additions and with
    none of them alone count, which is the rule two candidates break jointly.
    Returns the rule name or None.
    """
    import klayout.db as kdb

    def region(rects):
        shapes = kdb.Region()
        for rect in rects:
            shapes.insert(kdb.Box(*rect))
        return shapes

    width_before, space_before = _pairs(region(base), metal)
    added = [rect for group in additions for rect in group]
    width_after, space_after = _pairs(region(list(base) + added), metal)
    width_new, space_new = width_after - width_before, space_after - space_before
    if together:
        for group in additions:
            width_one, space_one = _pairs(region(list(base) + list(group)), metal)
            width_new -= width_one
            space_new -= space_one
    if width_new:
        return metal.name("width")
    if space_new:
        return metal.spacing_names[0][0]
    return None


# Via arrays (Vn.b1)

def region_of(boxes):
    import klayout.db as kdb

    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*box))
    return region


def polygon_region(polygon):
    import klayout.db as kdb

    return kdb.Region(polygon)


def array_clusters(rules, vias):
    """Cuts up to the array space apart merged into clusters, and the parts of them that are arrays.

    A part is an array where it holds a square of array_size cuts at the
    plain cut space. The deck takes 0.05 um off that extent as a tolerance,
    which we keep. Takes and returns KLayout regions.
    """
    half = rules.array_space // 2
    closed = vias.sized(half).sized(-half)
    extent = (rules.array_size * rules.width + (rules.array_size - 1) * rules.space - 50) // 2
    return closed, closed.sized(-extent).sized(extent)


def array_breach(rules, boxes):
    """Markers of the array rule for a set of cut boxes, as the kit's deck finds them.

    Inside an array, the gaps narrower than the array space may run in one
    direction only: gap regions that are not rectangles mark a breach.
    Touching shapes merge, so the gaps are found by sizing one unit short of
    half the space, which counts gaps below the space and not those equal to it.
    Returns a KLayout region.
    """
    vias = region_of(boxes)
    _, arrays = array_clusters(rules, vias)
    inside = vias.inside(arrays)
    if inside.is_empty():
        return inside
    short = rules.array_space // 2 - 1
    gaps_region = inside.sized(short).sized(-short) - inside
    return gaps_region - gaps_region.rectangles()


def region_boxes(region):
    return sorted((box.left, box.bottom, box.right, box.top)
                  for box in (polygon.bbox() for polygon in region.each()))


def new_array_breaches(rules, existing, added):
    """Array rule markers that the added cut boxes create among the existing ones."""
    before = array_breach(rules, existing)
    after = array_breach(rules, list(existing) + list(added))
    return region_boxes(after - before)
