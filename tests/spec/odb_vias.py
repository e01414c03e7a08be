"""Plants second cuts in a copy of a routed database (run by openroad -python).

usage: odb_vias.py IN.odb OUT.odb PLAN.json
The plan holds "double": [[net, x, y, direction], ...], single vias that get a
second cut at the cut pitch with both pads stretched over it, and "add":
[[net, x, y, direction], ...], new two-cut vias on a short extra Metal2 path of
the net, where R0 has no via. Each wire is written again operation by
operation, so everything else stays as it was.
"""

import json
import sys

import odb

PITCH = 410
STEP = {"E": (1, 0), "W": (-1, 0), "N": (0, 1), "S": (0, -1)}


def double_via(block, tech_via, direction, cache):
    key = (tech_via.getName(), direction)
    if key in cache:
        return cache[key]
    dx, dy = STEP[direction][0] * PITCH, STEP[direction][1] * PITCH
    name = f"spec_{tech_via.getName()}_2{direction}"
    via = block.findVia(name)
    if via is not None:
        cache[key] = via
        return via
    via = odb.dbVia.create(block, name)
    for box in tech_via.getBoxes():
        layer = box.getTechLayer()
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if layer.getType() == "CUT":
            odb.dbBox.create(via, layer, x1, y1, x2, y2)
            odb.dbBox.create(via, layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        else:
            odb.dbBox.create(via, layer, min(x1, x1 + dx), min(y1, y1 + dy),
                             max(x2, x2 + dx), max(y2, y2 + dy))
    cache[key] = via
    return via


def rewrite(net, tech, block, doubles, cache):
    """Copy the net's wire, pointing the tech vias at the planned places at double vias."""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    last = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind == odb.dbWireDecoder.PATH:
            items.append(["path", decoder.getLayer(), decoder.getWireType(), None])
        elif kind == odb.dbWireDecoder.JUNCTION:
            items.append(["junction", decoder.getJunctionValue(), decoder.getWireType(), None])
        elif kind == odb.dbWireDecoder.SHORT:
            items.append(("short", decoder.getJunctionValue(), decoder.getLayer(),
                          decoder.getWireType()))
        elif kind == odb.dbWireDecoder.VWIRE:
            items.append(("vwire", decoder.getJunctionValue(), decoder.getLayer(),
                          decoder.getWireType()))
        elif kind == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()
            items.append(("point", last[0], last[1]))
        elif kind == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
            last = point[:2]
            items.append(("point_ext", *point))
        elif kind == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            direction = doubles.pop((last[0], last[1]), None) if last else None
            if direction:
                items.append(("via", double_via(block, via, direction, cache)))
            else:
                items.append(("tech_via", via))
        elif kind == odb.dbWireDecoder.VIA:
            items.append(("via", decoder.getVia()))
        elif kind == odb.dbWireDecoder.RECT:
            # The Python binding cannot return a patch's corners, so such nets are not planted
            raise SystemExit(f"net {net.getName()}: wire has a RECT patch, choose another net")
        elif kind == odb.dbWireDecoder.ITERM:
            items.append(("iterm", decoder.getITerm()))
        elif kind == odb.dbWireDecoder.BTERM:
            items.append(("bterm", decoder.getBTerm()))
        elif kind == odb.dbWireDecoder.RULE:
            # A non-default rule belongs to the path that it follows
            items[-1][3] = decoder.getRule()
        else:
            raise SystemExit(f"net {net.getName()}: wire operation {kind} not handled")
    return items


def encode(net, items, extra):
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        kind = item[0]
        if kind in ("path", "junction"):
            if item[3] is None:
                encoder.newPath(item[1], item[2])
            else:
                encoder.newPath(item[1], item[2], item[3])
        elif kind == "short":
            encoder.newPathShort(item[1], item[2], item[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(item[1], item[2], item[3])
        elif kind == "point":
            encoder.addPoint(item[1], item[2])
        elif kind == "point_ext":
            encoder.addPoint(item[1], item[2], item[3])
        elif kind == "tech_via":
            encoder.addTechVia(item[1])
        elif kind == "via":
            encoder.addVia(item[1])
        elif kind == "iterm":
            encoder.addITerm(item[1])
        elif kind == "bterm":
            encoder.addBTerm(item[1])
    for layer, x, y, via in extra:
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addVia(via)
    encoder.end()


def main():
    source, target, plan_path = sys.argv[1:4]
    plan = json.loads(open(plan_path).read())
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    tech = database.getTech()
    cache = {}
    by_net = {}
    for name, x, y, direction in plan.get("double", []):
        by_net.setdefault(name, [{}, []])[0][(x, y)] = direction
    for name, x, y, direction in plan.get("add", []):
        by_net.setdefault(name, [{}, []])[1].append((x, y, direction))
    for name, (doubles, adds) in sorted(by_net.items()):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"net {name} is missing or unrouted")
        items = rewrite(net, tech, block, doubles, cache)
        if doubles:
            raise SystemExit(f"net {name}: no tech via at {sorted(doubles)}")
        extra = []
        for x, y, direction in adds:
            via2 = tech.findVia("Via2_YX")
            extra.append((tech.findLayer("Metal2"), x, y, double_via(block, via2, direction, cache)))
        encode(net, items, extra)
    odb.write_db(database, target)
    print("PLANTED", json.dumps(plan))


main()
