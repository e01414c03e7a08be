"""Makes a faulty copy of a routed database (run by openroad -python).

usage: odb_edit.py IN.odb OUT.odb FAULT [NET]
FAULT is one of: unplace (a logic cell loses its placement), unroute (a signal
net loses its wire), move (a logic cell moves by one site), open (a signal net
keeps only a stub on one pin), donttouch (NET is marked dont-touch), status (a
logic cell becomes FIRM), fill (a Metal5 fill square in the die's lower left
corner), none (plain copy).
"""

import sys

import odb


def signal_nets(block):
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if net.getWire() is None or len(net.getITerms()) < 2:
            continue
        yield net


def logic_cells(block):
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        master = inst.getMaster()
        if master.isFiller() or master.getType() != "CORE" or inst.isFixed():
            continue
        yield inst


def main():
    source, target, fault = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    changed = None

    if fault == "unplace":
        inst = next(logic_cells(block))
        inst.setPlacementStatus("UNPLACED")
        changed = inst.getName()
    elif fault == "move":
        inst = next(logic_cells(block))
        x, y = inst.getLocation()
        inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
        changed = inst.getName()
    elif fault == "unroute":
        net = next(signal_nets(block))
        odb.dbWire.destroy(net.getWire())
        changed = net.getName()
    elif fault == "open":
        # The new wire is a stub on the first pin, so every other pin is open
        net = next(signal_nets(block))
        odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        box = net.getITerms()[0].getBBox()
        encoder.newPath(database.getTech().findLayer("Metal1"), "ROUTED")
        encoder.addPoint(box.xCenter(), box.yCenter())
        encoder.addPoint(box.xCenter() + 1000, box.yCenter())
        encoder.end()
        changed = net.getName()
    elif fault == "donttouch":
        net = block.findNet(sys.argv[4])
        net.setDoNotTouch(True)
        changed = net.getName()
    elif fault == "status":
        inst = next(logic_cells(block))
        inst.setPlacementStatus("FIRM")
        changed = inst.getName()
    elif fault == "fill":
        die = block.getDieArea()
        layer = database.getTech().findLayer("Metal5")
        odb.dbFill.create(block, False, 0, layer, die.xMin() + 1000, die.yMin() + 1000,
                          die.xMin() + 2000, die.yMin() + 2000)
        changed = "Metal5"
    elif fault != "none":
        raise SystemExit(f"unknown fault {fault}")

    odb.write_db(database, target)
    print(f"CHANGED {changed}")


main()
