"""Count R0's single vias that have a second cut in a judged database.

Run as: openroad -python -exit -no_init -no_splash count_vias.py R0.odb JUDGED.odb [--json FILE]

A single via of R0 on a signal or clock net counts as doubled when the judged
database has, on the same net and at the same place, a via on the same cut
layer with two or more cuts, one of them where R0's cut was. The result is one
line, for example:

    count_vias signal_single=1200 signal_doubled=800 clock_single=40 clock_doubled=30
"""

import json
import pathlib
import sys

import odb

KINDS = {"SIGNAL": "signal", "CLOCK": "clock"}

# OpenDB aborts the process on a file that is not a database, so we look at
# its header first to fail with a message of our own
HEADER = b"EHTABDAN"


def fail(message):
    print(f"count_vias: ERROR: {message}", flush=True)
    sys.exit(2)


def open_block(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: database not found")
    with open(path, "rb") as handle:
        if handle.read(len(HEADER)) != HEADER:
            fail(f"{path}: not an OpenDB database")
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path}: not a database with a block")
    return database.getChip().getBlock()


def cut_boxes(via, x, y):
    """Cut layer and absolute cut rectangles of a tech or block via placed at (x, y)."""
    cuts = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            cuts.setdefault(layer.getName(), []).append(
                (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return cuts


def net_vias(net):
    """(cut layer, x, y, cut rectangles) of every via in a net's wire."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if point is None:
                fail(f"net {net.getName()}: via {via.getName()} without a point")
            x, y = point[0], point[1]
            for layer, boxes in cut_boxes(via, x, y).items():
                found.append((layer, x, y, boxes))
    return found


def editable_nets(block):
    for net in block.getNets():
        if net.isSpecial():
            continue
        kind = KINDS.get(net.getSigType())
        if kind is not None:
            yield net, kind


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--json"):
        fail("usage: count_vias.py R0.odb JUDGED.odb [--json FILE]")
    reference = open_block(argv[1])
    judged = open_block(argv[2])
    if reference.getName() != judged.getName():
        fail(f"blocks differ: {reference.getName()} and {judged.getName()}")

    cuts_at = {}
    for net, _ in editable_nets(judged):
        for layer, x, y, boxes in net_vias(net):
            cuts_at.setdefault((net.getName(), layer, x, y), []).append(boxes)

    counts = {f"{kind}_{item}": 0 for kind in KINDS.values() for item in ("single", "doubled")}
    for net, kind in editable_nets(reference):
        for layer, x, y, boxes in net_vias(net):
            if len(boxes) != 1:
                continue
            counts[f"{kind}_single"] += 1
            for other in cuts_at.get((net.getName(), layer, x, y), ()):
                if len(other) >= 2 and boxes[0] in other:
                    counts[f"{kind}_doubled"] += 1
                    break

    print("count_vias " + " ".join(f"{key}={value}" for key, value in counts.items()), flush=True)
    if len(argv) == 5:
        pathlib.Path(argv[4]).write_text(json.dumps(dict(counts, reference=argv[1], judged=argv[2]),
                                                    indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
