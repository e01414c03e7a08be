"""Builds a tiny routed block on the ihp-sg13g2 cells (run by openroad -python).

usage: tiny_block.py TECH_LEF CELL_LEF OUT.odb [FAULT]

One row of cells: two inverters joined by a routed net over Metal1 to Metal3,
a second routed net that is dont-touch, fillers in every other site and
Metal1 supply rails. FAULT is unplaced, unrouted or open.
"""

import sys

import odb

SITES = 24
TOP_Y = 2000


def pin_centre(inst, pin):
    boxes = [box for mpin in inst.getMaster().findMTerm(pin).getMPins()
             for box in mpin.getGeometry()]
    box = max(boxes, key=lambda item: item.getDX() * item.getDY())
    x, y = inst.getOrigin()
    centre_x = x + (box.xMin() + box.xMax()) // 2
    centre_y = y + (box.yMin() + box.yMax()) // 2
    return centre_x - centre_x % 5, centre_y - centre_y % 5


def route(block, tech, net, start, end, height):
    """Metal1 pin, Via1 up, Metal2 to the track, Via2, Metal3 across and down again."""
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("Metal1"), "ROUTED")
    encoder.addPoint(*start)
    encoder.addTechVia(tech.findVia("Via1_YY"))
    encoder.addPoint(start[0], height)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(end[0], height)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(end[0], end[1])
    encoder.addTechVia(tech.findVia("Via1_YY"))
    encoder.end()


def main():
    tech_lef, cell_lef, target = sys.argv[1:4]
    fault = sys.argv[4] if len(sys.argv) > 4 else None
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    odb.read_lef(database, cell_lef)
    tech = database.getTech()
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "tiny")
    block.setDefUnits(tech.getDbUnitsPerMicron())
    site = database.findMaster("sg13g2_inv_1").getSite()
    width = site.getWidth()
    block.setDieArea(odb.Rect(0, 0, 2 * 2400 + SITES * width, 2 * 2400 + site.getHeight()))
    odb.dbRow.create(block, "ROW_0", site, 2400, 2400, "R0", "HORIZONTAL", SITES, width)

    # Cells: inverters at sites 2, 9, 16 and fillers around them
    placed = {}
    layout = [("u1", "sg13g2_inv_1", 2), ("u2", "sg13g2_inv_1", 9), ("u3", "sg13g2_inv_1", 16),
              ("FILLER_0", "sg13g2_fill_2", 0), ("FILLER_5", "sg13g2_fill_2", 5),
              ("FILLER_7", "sg13g2_fill_2", 7), ("FILLER_12", "sg13g2_fill_2", 12),
              ("FILLER_14", "sg13g2_fill_2", 14), ("FILLER_19", "sg13g2_fill_1", 19),
              ("FILLER_20", "sg13g2_fill_2", 20), ("FILLER_22", "sg13g2_fill_2", 22)]
    for name, master_name, index in layout:
        inst = odb.dbInst.create(block, database.findMaster(master_name), name)
        inst.setOrient("R0")
        inst.setOrigin(2400 + index * width, 2400)
        inst.setPlacementStatus("PLACED")
        placed[name] = inst

    # Supplies
    for net_name, kind, pin, y in (("VDD", "POWER", "VDD", 2400 + site.getHeight()),
                                   ("VSS", "GROUND", "VSS", 2400)):
        net = odb.dbNet.create(block, net_name)
        net.setSigType(kind)
        net.setSpecial()
        for inst in placed.values():
            inst.findITerm(pin).connect(net)
        swire = odb.dbSWire.create(net, "ROUTED")
        odb.dbSBox.create(swire, tech.findLayer("Metal1"), 2400, y - 220,
                          2400 + SITES * width, y + 220, "FOLLOWPIN")

    # Signal nets
    joined = odb.dbNet.create(block, "joined")
    placed["u1"].findITerm("Y").connect(joined)
    placed["u2"].findITerm("A").connect(joined)
    keep = odb.dbNet.create(block, "keep")
    placed["u2"].findITerm("Y").connect(keep)
    placed["u3"].findITerm("A").connect(keep)
    keep.setDoNotTouch(True)
    route(block, tech, joined, pin_centre(placed["u1"], "Y"), pin_centre(placed["u2"], "A"),
          2400 + TOP_Y + 1260)
    route(block, tech, keep, pin_centre(placed["u2"], "Y"), pin_centre(placed["u3"], "A"),
          2400 + TOP_Y + 420)

    if fault == "unplaced":
        placed["u3"].setPlacementStatus("UNPLACED")
    elif fault == "unrouted":
        odb.dbWire.destroy(joined.getWire())
    elif fault == "open":
        odb.dbWire.destroy(joined.getWire())
        start = pin_centre(placed["u1"], "Y")
        route(block, tech, joined, start, (start[0] + 960, start[1]), 2400 + TOP_Y + 1260)
    elif fault is not None:
        raise SystemExit(f"unknown fault {fault}")

    odb.write_db(database, target)


main()
