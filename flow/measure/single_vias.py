"""Single-cut vias on signal and clock nets of a routed database, by cut layer (openroad -python)."""

import json
import sys

import odb


def cut_count(boxes):
    return sum(1 for box in boxes if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT")


def cut_layer(boxes):
    return next(box.getTechLayer().getName() for box in boxes
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT")


def main(path, out):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    block = database.getChip().getBlock()

    counts = {"vias": 0, "single": 0, "nets": 0, "by_layer": {}, "by_type": {}}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        counts["nets"] += 1
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step == odb.dbWireDecoder.TECH_VIA:
                boxes = decoder.getTechVia().getBoxes()
            elif step == odb.dbWireDecoder.VIA:
                boxes = decoder.getVia().getBoxes()
            else:
                continue
            counts["vias"] += 1
            if cut_count(boxes) == 1:
                layer = cut_layer(boxes)
                counts["single"] += 1
                counts["by_layer"][layer] = counts["by_layer"].get(layer, 0) + 1
                counts["by_type"][kind] = counts["by_type"].get(kind, 0) + 1
    if counts["vias"] == 0:
        sys.exit(f"{path} has no routed via on a signal or clock net")
    text = json.dumps(counts, indent=1, sort_keys=True)
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--"]
    if len(arguments) not in (1, 2):
        sys.exit("usage: openroad -python single_vias.py DATABASE [JSON]")
    main(arguments[0], arguments[1] if len(arguments) == 2 else None)
