"""Our own check of the cut rules on a finished set of shapes (values of the kit's rules)."""

import math

import klayout.db as kdb

CUT_SPACE = 220
ADJACENT_SPACE = 290
ADJACENT_CUTS = 3
ADJACENT_WITHIN = 311
CUT_WIDTH = 190
METAL_SPACE = 210


def edge_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def cut_space_errors(cuts):
    """Pairs of distinct cuts closer than the plain cut space (overlapping cuts included)."""
    errors = []
    for i, a in enumerate(cuts):
        for b in cuts[i + 1:]:
            if tuple(a) != tuple(b) and edge_distance(a, b) < CUT_SPACE:
                errors.append((a, b))
    return errors


def adjacent_cut_errors(cuts):
    """Cuts with three or more neighbours within 0.311 um and one of them under 0.29 um."""
    errors = []
    unique = sorted(set(map(tuple, cuts)))
    for a in unique:
        near = [b for b in unique if b != a and edge_distance(a, b) < ADJACENT_WITHIN]
        if len(near) >= ADJACENT_CUTS and any(edge_distance(a, b) < ADJACENT_SPACE for b in near):
            errors.append(a)
    return errors


def array_errors(cuts):
    """The deck's array rule: cuts closer than 0.29 um in both directions in 4 x 4 or more."""
    region = kdb.Region()
    for x1, y1, x2, y2 in cuts:
        region.insert(kdb.Box(x1, y1, x2, y2))
    region.merge()
    # Gaps of exactly 0.29 um are legal, so sizing stops one unit short of half of it
    half = ADJACENT_SPACE // 2 - 1
    joined = region.sized(half).sized(-half)
    core = (4 * CUT_WIDTH + 3 * CUT_SPACE - 50) // 2
    arrays = joined.sized(-core).sized(core)
    inside = region.inside(arrays)
    return [(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox() for polygon in inside.each())]


def metal_space_errors(shapes_by_net, layer, new_shapes):
    """New shapes of one net closer than 0.21 um to another net's metal on a layer."""
    errors = []
    for net, rect in new_shapes:
        for other, shapes in shapes_by_net.items():
            if other == net:
                continue
            for shape in shapes:
                if shape[0] == layer and edge_distance(rect, shape[1:]) < METAL_SPACE:
                    errors.append((net, rect, other, shape))
    return errors
