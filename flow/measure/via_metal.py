"""Draw the metal of via masters and router patches as wiring of their nets (openroad -python).

usage: via_metal.py SOURCE.odb TARGET.odb COUNTS.json
"""

import collections
import json
import sys

import klayout.db as kdb
import odb

Decoder = odb.dbWireDecoder
POINTS = (Decoder.POINT, Decoder.POINT_EXT)


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_shapes(net):
    """Cell and block pin shapes of a net on routing layers, by layer name."""
    shapes = collections.defaultdict(list)
    shape = odb.dbShape()
    for iterm in net.getITerms():
        pins = odb.dbITermShapeItr()
        pins.begin(iterm)
        while pins.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                shapes[layer.getName()].append(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for geometry in pin.getBoxes():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes[layer.getName()].append(kdb.Box(geometry.xMin(), geometry.yMin(),
                                                           geometry.xMax(), geometry.yMax()))
    return shapes


def via_boxes(via, x, y):
    return [(item.getTechLayer(), kdb.Box(item.xMin() + x, item.yMin() + y, item.xMax() + x, item.yMax() + y))
            for item in via.getBoxes() if item.getTechLayer().getType() == "ROUTING"]


def net_metal(net):
    """The net's wire rectangles by layer, and the via and patch rectangles that extraction leaves out."""
    wire = net.getWire()
    wires = collections.defaultdict(list)
    vias = []
    patches = []

    # via metal and router patches
    decoder = Decoder()
    decoder.begin(wire)
    point = None
    while True:
        step = decoder.next()
        if step == Decoder.END_DECODE:
            break
        if step in POINTS:
            point = decoder.getPoint() if step == Decoder.POINT else decoder.getPoint_ext()[:2]
        elif step in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if step == Decoder.VIA else decoder.getTechVia()
            vias += [("via", layer, rect) for layer, rect in via_boxes(via, *point)]
        elif step == Decoder.RECT:
            # getRect has no Python binding, and the four offsets follow the opcode
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            patches.append(("patch", decoder.getLayer(),
                            kdb.Box(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))

    # wire segments as the extractor sees them
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                wires[shape.layer.getName()].append(box(shape.shape.getBox()))
    return wires, vias + patches


def draw(encoder, layer, rect, area, anchor):
    """Metal of a given area inside a rectangle, as wire of the layer's own width.

    The kit's extraction rules hold one width per layer, so OpenRCX charges a wire by its length
    alone and ignores a wider or narrower rule, and it charges a very short segment as if it were
    about half the width long. A piece is therefore drawn as strips of the default width along its
    longer side, as many as fit across it, each as long as keeps the area. Extraction joins every
    strip to the metal it overlaps when it orders the wire again, so the strips start at the end
    that touches the net's metal (anchor "start" for the lower or left end, "end", or "centre").
    """
    width = layer.getWidth()
    horizontal = rect.width() >= rect.height()
    along = (rect.left, rect.right) if horizontal else (rect.bottom, rect.top)
    across = (rect.bottom, rect.top) if horizontal else (rect.left, rect.right)
    strips = max(1, round((across[1] - across[0]) / width))
    length = min(along[1] - along[0], max(2, round(area / (strips * width))))
    start = {"start": along[0], "end": along[1] - length}.get(anchor, (along[0] + along[1] - length) // 2)
    for index in range(strips):
        middle = across[0] + (2 * index + 1) * (across[1] - across[0]) // (2 * strips)
        encoder.newPath(layer, "ROUTED")
        if horizontal:
            encoder.addPoint(start, middle, 0)
            encoder.addPoint(start + length, middle, 0)
        else:
            encoder.addPoint(middle, start, 0)
            encoder.addPoint(middle, start + length, 0)
    return strips


def anchor(piece, joints):
    """The end of a piece's longer side that touches the net's wire, pin or via metal."""
    if piece.width() >= piece.height():
        ends = {"start": kdb.Box(piece.left, piece.bottom, piece.left + 1, piece.top),
                "end": kdb.Box(piece.right - 1, piece.bottom, piece.right, piece.top)}
    else:
        ends = {"start": kdb.Box(piece.left, piece.bottom, piece.right, piece.bottom + 1),
                "end": kdb.Box(piece.left, piece.top - 1, piece.right, piece.top)}
    return next((side for side, end in ends.items() if not (joints & kdb.Region(end)).is_empty()), "centre")


def pieces(net):
    """(kind, layer, box, area, anchor) of the via and patch metal that the net's wires and pins leave
    bare, and the number of rectangles that metal cuts into.

    Each island of bare metal is cut into rectangles. A rectangle shorter than half the layer width
    gives its area to the largest rectangle of its island, and an island of such rectangles alone is
    drawn as one piece, so that slivers do not each pay the extractor's shortest segment.
    """
    wires, extra = net_metal(net)
    if not extra:
        return [], 0
    pins = pin_shapes(net)
    found = []
    rectangles = 0
    for name in sorted({layer.getName() for _, layer, _ in extra}):
        sources = [item for item in extra if item[1].getName() == name]
        width = sources[0][1].getWidth()
        covered = kdb.Region(wires.get(name, []) + pins.get(name, []))
        metal = kdb.Region([rect for _, _, rect in sources])
        joints = covered + kdb.Region([rect for kind, _, rect in sources if kind == "via"])
        for island in (metal - covered).merged().each():
            parts = [island.bbox()] if island.is_box() else [
                part.bbox() for part in kdb.Region(island).decompose_trapezoids_to_region(kdb.Polygon.TD_simple).each()]
            # slivers of a nanometre come from odd widths
            parts = [part for part in parts if part.width() >= 2 and part.height() >= 2]
            rectangles += len(parts)
            if not parts:
                continue
            large = sorted((part for part in parts if 2 * part.area() >= width * width),
                           key=lambda part: -part.area())
            areas = [part.area() for part in large]
            if large:
                areas[0] += sum(part.area() for part in parts) - sum(areas)
            else:
                large, areas = [island.bbox()], [island.area()]
            for part, area in zip(large, areas):
                kind, layer, _ = max(sources, key=lambda item: (item[2] & part).area())
                # Extraction joins shapes that overlap, and a piece only abuts the wire it was cut
                # from, so it is grown by 1 nm into its own via or patch metal.
                grown = (kdb.Region(part.enlarged(1, 1)) & metal).bbox()
                found.append((kind, layer, grown, area, anchor(grown, joints)))
    return found, rectangles


def add_metal(block):
    counts = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial() or net.getWire() is None:
            continue
        left, rectangles = pieces(net)
        if not left:
            continue
        counts["rectangles"] += rectangles
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        for kind, layer, bounds, area, end in left:
            counts["strips"] += draw(encoder, layer, bounds, area, end)
            counts[f"{kind} {layer.getName()}"] += 1
            counts[f"{kind} area_nm2"] += area
        encoder.end()
        counts["nets"] += 1
    return counts


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    source, target, listing = argv
    database = odb.dbDatabase.create()
    if odb.read_db(database, source) is None:
        print(f"via_metal: cannot read {source}", file=sys.stderr)
        return 1
    counts = add_metal(database.getChip().getBlock())
    odb.write_db(database, target)
    with open(listing, "w") as handle:
        json.dump(dict(sorted(counts.items())), handle, indent=1)
        handle.write("\n")
    for key, value in sorted(counts.items()):
        print(f"via metal {key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
