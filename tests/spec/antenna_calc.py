"""Our own cumulative metal ratio of one gate, layer by layer, with KLayout regions.

The ratio of a metal layer counts only the metal that reaches the gate when
that layer is made, so it walks layers up to that one and the cuts between
them. Pin shapes join but carry no area: metal inside a pin is taken out, as
check_antennas does.
"""

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def cumulative_ratios(shapes, gate_shapes, gate_area_um2, top="Metal3", pin_shapes=()):
    """Metal layer to cumulative area ratio of a gate, from Metal1 up to top.

    pin_shapes are the shapes of every pin on the net (the gate's by default).
    """
    layers = {}
    for layer, x1, y1, x2, y2 in shapes:
        layers.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))
    for region in layers.values():
        region.merge()
    gate = kdb.Region()
    for layer, x1, y1, x2, y2 in gate_shapes:
        if layer == "Metal1":
            gate.insert(kdb.Box(x1, y1, x2, y2))

    pins = {}
    for layer, x1, y1, x2, y2 in list(pin_shapes) or list(gate_shapes):
        pins.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))

    ratios = {}
    total = 0.0
    for level in range(METALS.index(top) + 1):
        metal = METALS[level]
        reached = reach(layers, gate, level)
        metal_region = reached.get(metal, kdb.Region()) - pins.get(metal, kdb.Region())
        area = metal_region.area() / 1e6
        total += area / gate_area_um2
        ratios[metal] = total
    return ratios


def reach(layers, gate, level):
    """Polygons of each layer joined to the gate through layers up to METALS[level]."""
    stack = []
    for index in range(level + 1):
        stack.append(METALS[index])
        if index < level:
            stack.append(CUTS[index])
    pieces = {name: [kdb.Region(polygon) for polygon in layers.get(name, kdb.Region()).each()]
              for name in stack}
    reached = {name: kdb.Region() for name in stack}
    taken = {name: set() for name in stack}
    frontier = {"Metal1": gate.dup()}
    while frontier:
        found = {}
        for name, region in frontier.items():
            position = stack.index(name)
            for neighbour in stack[max(position - 1, 0):position + 2]:
                for number, piece in enumerate(pieces[neighbour]):
                    if number in taken[neighbour]:
                        continue
                    if not piece.interacting(region).is_empty():
                        taken[neighbour].add(number)
                        reached[neighbour] += piece
                        found.setdefault(neighbour, kdb.Region())
                        found[neighbour] += piece
        frontier = found
    return reached
