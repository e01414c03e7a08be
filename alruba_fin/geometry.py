"""Rectangles in database units and a bucketed index of layer shapes."""

import math
import typing


class Rect(typing.NamedTuple):
    x1: int
    y1: int
    x2: int
    y2: int

    @classmethod
    def of(cls, values):
        x1, y1, x2, y2 = (int(value) for value in values)
        if x1 > x2 or y1 > y2:
            raise ValueError(f"rectangle {list(values)} is not ordered")
        return cls(x1, y1, x2, y2)

    @property
    def width(self):
        return self.x2 - self.x1

    @property
    def height(self):
        return self.y2 - self.y1

    @property
    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)

    @property
    def short_side(self):
        return min(self.x2 - self.x1, self.y2 - self.y1)

    def shifted(self, dx, dy):
        return Rect(self.x1 + dx, self.y1 + dy, self.x2 + dx, self.y2 + dy)

    def grown(self, margin):
        return Rect(self.x1 - margin, self.y1 - margin, self.x2 + margin, self.y2 + margin)


def bbox(*rects):
    x1, y1, x2, y2 = rects[0]
    for rect in rects[1:]:
        if rect[0] < x1:
            x1 = rect[0]
        if rect[1] < y1:
            y1 = rect[1]
        if rect[2] > x2:
            x2 = rect[2]
        if rect[3] > y2:
            y2 = rect[3]
    return Rect(x1, y1, x2, y2)


def gaps(a, b):
    """Gaps between two rectangles along x and y, zero where they overlap in that axis."""
    return max(a[0] - b[2], b[0] - a[2], 0), max(a[1] - b[3], b[1] - a[3], 0)


def distance_squared(a, b):
    dx, dy = gaps(a, b)
    return dx * dx + dy * dy


def distance(a, b):
    return math.sqrt(distance_squared(a, b))


def overlaps(a, b):
    """Interiors meet (a shared area)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    """Closed rectangles meet (shared area, edge or corner)."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def intersection(a, b):
    x1, y1, x2, y2 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
    if x1 > x2 or y1 > y2:
        return None
    return Rect(x1, y1, x2, y2)


def run_length(a, b):
    """Parallel run length: overlap of the projections on the axis along the gap.

    Rectangles apart in x run in parallel along y, and the other way round.
    Rectangles apart diagonally have none, and overlapping ones the longer
    projection overlap.
    """
    dx, dy = gaps(a, b)
    overlap_x = min(a[2], b[2]) - max(a[0], b[0])
    overlap_y = min(a[3], b[3]) - max(a[1], b[1])
    if dx > 0 and dy > 0:
        return 0
    if dx > 0:
        return max(overlap_y, 0)
    if dy > 0:
        return max(overlap_x, 0)
    return max(overlap_x, overlap_y, 0)


def neck(a, b):
    """Width of the joint where two touching rectangles of one polygon meet.

    None where one spans the other in an axis (a T or a cross, no neck).
    Staggered rectangles meet in a corner region whose diagonal is the neck.
    """
    spans_x = (a[0] <= b[0] and a[2] >= b[2]) or (b[0] <= a[0] and b[2] >= a[2])
    spans_y = (a[1] <= b[1] and a[3] >= b[3]) or (b[1] <= a[1] and b[3] >= a[3])
    if spans_x or spans_y:
        return None
    overlap_x = max(min(a[2], b[2]) - max(a[0], b[0]), 0)
    overlap_y = max(min(a[3], b[3]) - max(a[1], b[1]), 0)
    return math.sqrt(overlap_x * overlap_x + overlap_y * overlap_y)


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    cut = intersection(rect, hole)
    if cut is None or cut.area == 0:
        return [Rect(*rect)]
    parts = []
    if rect[1] < cut.y1:
        parts.append(Rect(rect[0], rect[1], rect[2], cut.y1))
    if cut.y2 < rect[3]:
        parts.append(Rect(rect[0], cut.y2, rect[2], rect[3]))
    if rect[0] < cut.x1:
        parts.append(Rect(rect[0], cut.y1, cut.x1, cut.y2))
    if cut.x2 < rect[2]:
        parts.append(Rect(cut.x2, cut.y1, rect[2], cut.y2))
    return parts


def uncovered(rect, covers):
    """Parts of rect that none of the covering rectangles hides."""
    pieces = [Rect(*rect)]
    for cover in covers:
        if not pieces:
            break
        next_pieces = []
        for piece in pieces:
            if overlaps(piece, cover):
                next_pieces.extend(subtract(piece, cover))
            else:
                next_pieces.append(piece)
        pieces = next_pieces
    return [piece for piece in pieces if piece.area > 0]


class GridIndex:
    """Layer shapes with owners, bucketed on uniform grids per layer.

    A shape that fits in one bucket is kept only in the bucket of its lower
    left corner, and a query looks one bucket further down and to the left
    for it. Longer shapes are kept in every bucket they cross of a grid four
    times coarser. Shapes are numbered in insertion order, and a query
    returns each number once, in ascending order, so callers see a
    deterministic sequence.
    """

    # Bucket keys pack the column and the row into one integer
    ROW = 1 << 24
    COARSE = 4

    def __init__(self, bucket=1000):
        self.bucket = bucket
        self.layers = []
        self.rects = []
        self.owners = []
        self.kinds = []
        self.short = {}
        self.long = {}

    def __len__(self):
        return len(self.rects)

    def add(self, layer, rect, owner=None, kind="wire"):
        number = len(self.rects)
        rect = Rect(*rect)
        self.layers.append(layer)
        self.rects.append(rect)
        self.owners.append(owner)
        self.kinds.append(kind)
        size, row = self.bucket, self.ROW
        if rect[2] - rect[0] <= size and rect[3] - rect[1] <= size:
            cells = self.short.get(layer)
            if cells is None:
                cells = self.short[layer] = {}
            key = rect[0] // size * row + rect[1] // size
            bucket = cells.get(key)
            if bucket is None:
                cells[key] = [number]
            else:
                bucket.append(number)
            return number
        cells = self.long.get(layer)
        if cells is None:
            cells = self.long[layer] = {}
        size *= self.COARSE
        j1, j2 = rect[1] // size, rect[3] // size + 1
        for i in range(rect[0] // size, rect[2] // size + 1):
            base = i * row
            for j in range(j1, j2):
                bucket = cells.get(base + j)
                if bucket is None:
                    cells[base + j] = [number]
                else:
                    bucket.append(number)
        return number

    def query(self, layer, rect, margin=0):
        """Shapes on a layer whose closed rectangle comes within margin of rect."""
        x1, y1, x2, y2 = rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin
        size, row = self.bucket, self.ROW
        rects = self.rects
        found = []
        cells = self.short.get(layer)
        if cells:
            j1, j2 = y1 // size - 1, y2 // size + 1
            for i in range(x1 // size - 1, x2 // size + 1):
                base = i * row
                for j in range(j1, j2):
                    bucket = cells.get(base + j)
                    if bucket:
                        found += [number for number in bucket
                                  if rects[number][0] <= x2 and x1 <= rects[number][2]
                                  and rects[number][1] <= y2 and y1 <= rects[number][3]]
        cells = self.long.get(layer)
        if cells:
            size *= self.COARSE
            i1, i2, j1, j2 = x1 // size, x2 // size + 1, y1 // size, y2 // size + 1
            if i2 - i1 == 1 and j2 - j1 == 1:
                found += [number for number in cells.get(i1 * row + j1, ())
                          if rects[number][0] <= x2 and x1 <= rects[number][2]
                          and rects[number][1] <= y2 and y1 <= rects[number][3]]
            else:
                seen = set()
                for i in range(i1, i2):
                    base = i * row
                    for j in range(j1, j2):
                        for number in cells.get(base + j, ()):
                            if number not in seen:
                                seen.add(number)
                                other = rects[number]
                                if other[0] <= x2 and x1 <= other[2] and other[1] <= y2 and y1 <= other[3]:
                                    found.append(number)
        found.sort()
        return found

    def shape(self, number):
        return self.layers[number], self.rects[number], self.owners[number], self.kinds[number]
