"""Plant one fill tile on signal wires in a copy of a finished block (openroad -python).

usage: fill_short.py SOURCE_FOLDER TARGET_FOLDER one|two [--layer Metal2] [--size 2.0]
"""

import argparse
import bisect
import json
import pathlib
import shutil
import sys

import klayout.db as db
import odb

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, FILLER = 0, 2, 22
ATTEMPTS = 20000


def segments(block, layer_name):
    """(net, box) of every straight signal wire on one layer, at the layer's default width."""
    found = []
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None or net.isSpecial():
            continue
        decoder.begin(net.getWire())
        layer, last = None, None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer, last = decoder.getLayer(), None
            elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if layer is not None and last is not None and layer.getName() == layer_name and point != last:
                    half = layer.getWidth() // 2
                    (x1, x2), (y1, y2) = sorted((last[0], point[0])), sorted((last[1], point[1]))
                    found.append((net.getName(), db.Box(x1 - half, y1 - half, x2 + half, y2 + half)))
                last = point
            elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                # the next point is on the via's other layer, which the decoder does not say
                layer, last = None, None
    return found


def metal_near(layout, number, box):
    """Drawn and pin shapes of one metal inside a box, flat and merged; fill left out."""
    region = db.Region()
    for datatype in (DRAWING, PIN):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(layout.top_cell().begin_shapes_rec_touching(index, box))
    return region & db.Region(box)


def pick(wires, layout, number, case, size, inside):
    """A tile on one wire ("one") or across two nets' wires ("two"), whose metal pieces all belong to them."""
    vertical = sorted(((net, box) for net, box in wires if box.height() > box.width() and box.height() >= size),
                      key=lambda item: item[1].left)
    horizontal = sorted(((net, box) for net, box in wires if box.width() > box.height() and box.width() >= size),
                        key=lambda item: item[1].bottom)
    starts = {True: [box.left for _, box in vertical], False: [box.bottom for _, box in horizontal]}
    for attempt, (net, box) in enumerate(vertical + horizontal):
        if attempt >= ATTEMPTS:
            break
        upright = box.height() > box.width()
        if case == "one":
            centre = box.center()
            tile = db.Box(centre.x - size // 2, centre.y - size // 2, centre.x + size // 2, centre.y + size // 2)
            wanted = {net: box}
        else:
            group = vertical if upright else horizontal
            edge = box.right if upright else box.top
            first = bisect.bisect_right(starts[upright], edge)
            last = bisect.bisect_left(starts[upright], edge + size // 2)
            partner = next(((other, near) for other, near in group[first:last]
                            if other != net and _beside(box, near, upright, size)), None)
            if partner is None:
                continue
            tile = _across(box, partner[1], upright, size)
            wanted = {net: box, partner[0]: partner[1]}
        if not tile.inside(inside):
            continue
        pieces = [db.Region(piece) for piece in metal_near(layout, number, tile).merged().each()]
        owners = [{name for name, wire in wanted.items() if not piece.interacting(db.Region(wire)).is_empty()}
                  for piece in pieces]
        if all(owners) and set().union(*owners) == set(wanted) and all(len(found) == 1 for found in owners):
            return tile, wanted
    return None, None


def _beside(box, near, upright, size):
    """A parallel wire on the next track, running alongside for at least the tile's length."""
    if upright:
        gap = near.left - box.right
        overlap = min(box.top, near.top) - max(box.bottom, near.bottom)
    else:
        gap = near.bottom - box.top
        overlap = min(box.right, near.right) - max(box.left, near.left)
    return 0 < gap < size // 2 and overlap >= size


def _across(box, near, upright, size):
    if upright:
        middle = (max(box.bottom, near.bottom) + min(box.top, near.top)) // 2
        left = (box.left + near.right) // 2 - size // 2
        return db.Box(left, middle - size // 2, left + size, middle + size // 2)
    middle = (max(box.left, near.left) + min(box.right, near.right)) // 2
    bottom = (box.bottom + near.top) // 2 - size // 2
    return db.Box(middle - size // 2, bottom, middle + size // 2, bottom + size)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("case", choices=("one", "two"))
    parser.add_argument("--layer", default="Metal2")
    parser.add_argument("--size", type=float, default=2.0, help="tile edge, um")
    arguments = parser.parse_args(argv)

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(arguments.source / "6_final.odb")) is None:
        sys.exit(f"fill_short: cannot read {arguments.source / '6_final.odb'}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    layout = db.Layout()
    layout.read(str(arguments.source / "6_final.gds"))
    if round(layout.dbu * units, 6) != 1:
        sys.exit(f"fill_short: the GDS has {1 / layout.dbu:g} units per um, the database {units}")

    number = GDS_LAYERS[arguments.layer]
    wires = segments(block, arguments.layer)
    size = round(arguments.size * units)
    die = block.getDieArea()
    inside = db.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()).enlarged(-2 * size, -2 * size)
    tile, wanted = pick(wires, layout, number, arguments.case, size, inside)
    if tile is None:
        sys.exit(f"fill_short: no place on {arguments.layer} for case {arguments.case}")

    # the tile as the tool writes metal fill: in the database, and on the filler datatype in the GDS
    arguments.target.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(arguments.source / "1_synth.v", arguments.target / "1_synth.v")
    odb.dbFill.create(block, False, 0, block.getTech().findLayer(arguments.layer), tile.left, tile.bottom, tile.right, tile.top)
    odb.write_db(database, str(arguments.target / "6_final.odb"))
    odb.write_def(block, str(arguments.target / "6_final.def"))
    layout.top_cell().shapes(layout.layer(number, FILLER)).insert(tile)
    layout.write(str(arguments.target / "6_final.gds"))

    planted = {"case": arguments.case, "layer": arguments.layer,
               "tile_um": [value / units for value in (tile.left, tile.bottom, tile.right, tile.top)],
               "nets": sorted(wanted)}
    (arguments.target / "planted.json").write_text(json.dumps(planted, indent=1) + "\n")
    print(f"fill_short: {arguments.case}: {arguments.layer} tile at {planted['tile_um']} on {', '.join(planted['nets'])}")


if __name__ == "__main__":
    main(sys.argv[1:])
