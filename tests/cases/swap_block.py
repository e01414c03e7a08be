"""Builds a small routed block for the swap placement tests (run by openroad -python).

usage: swap_block.py TECH_LEF CELL_LEF OUT.odb
"""

import sys

import odb

ROW_PITCH = 7560
ANTENNA_METAL2 = 400000

# Row, cell, master and site of every cell
CELLS = [
    # A nand2 with room for the 2 drive at its own origin alone
    (0, "nand_left", "sg13g2_inv_1", 0), (0, "u_nand", "sg13g2_nand2_1", 3),
    (0, "f_nand", "sg13g2_fill_2", 7), (0, "nand_right", "sg13g2_inv_1", 9),
    # A flip-flop with room for the 2 drive at its own origin alone
    (1, "flop_left", "sg13g2_inv_1", 0), (1, "u_flop", "sg13g2_dfrbp_1", 3),
    (1, "f_flop", "sg13g2_fill_1", 32), (1, "flop_right", "sg13g2_inv_1", 33),
    # A flip-flop that must move one site left for the 2 drive
    (2, "f_shift", "sg13g2_fill_2", 0), (2, "u_shift", "sg13g2_dfrbp_1", 2),
    (2, "shift_right", "sg13g2_inv_1", 31),
    # A gate on a long Metal2 wire, cells near it and far from it, and a
    # cell beside a decap. The row lies far enough above the others that no
    # filler there is within a diode's reach of the gate.
    (5, "ant_drv", "sg13g2_inv_1", 0), (5, "f_drv", "sg13g2_fill_2", 3),
    (5, "ant_gate", "sg13g2_inv_1", 60), (5, "near_cell", "sg13g2_inv_1", 66),
    (5, "f_near", "sg13g2_fill_2", 69), (5, "far_cell", "sg13g2_inv_1", 110),
    (5, "f_far", "sg13g2_fill_2", 113), (5, "decap_cell", "sg13g2_inv_1", 130),
    (5, "decap_right", "sg13g2_decap_4", 133),
]

# Net, driver, load, via points of the driver and the load relative to their
# cells, and the Metal3 track above the row. Every via point lies inside
# both the pin of the 1 drive and the pin of the 2 drive at the same origin,
# except the nand2's pin A, which moves right in the 2 drive.
NETS = [
    ("nand_a", ("nand_left", "Y"), ("u_nand", "A"), (970, 1685), (1435, 1685), 4200),
    ("nand_y", ("u_nand", "Y"), ("nand_right", "A"), (960, 2700), (465, 1685), 4620),
    ("flop_clk", ("flop_left", "Y"), ("u_flop", "CLK"), (970, 1685), (6720, 1680), 4200),
    ("flop_d", ("flop_right", "Y"), ("u_flop", "D"), (970, 2400), (430, 1600), 4620),
    ("flop_q", ("u_flop", "Q"), ("flop_right", "A"), (13255, 2500), (465, 1685), 5040),
    ("shift_clk", ("shift_right", "Y"), ("u_shift", "CLK"), (970, 1685), (6720, 1680), 4200),
    ("near_net", ("near_cell", "Y"), ("far_cell", "A"), (970, 1685), (465, 1685), 4200),
]


def via_stack(encoder, tech, start, end, track):
    """Metal1 at the start pin, up to Metal3 on the track, across and down to the end pin."""
    encoder.newPath(tech.findLayer("Metal1"), "ROUTED")
    encoder.addPoint(*start)
    encoder.addTechVia(tech.findVia("Via1_YY"))
    encoder.addPoint(start[0], track)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(end[0], track)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(end[0], end[1])
    encoder.addTechVia(tech.findVia("Via1_YY"))


def antenna_wire(encoder, tech, gate, driver, top):
    """The gate goes up on Metal2 alone, and the driver joins it on Metal3 at the top."""
    encoder.newPath(tech.findLayer("Metal1"), "ROUTED")
    encoder.addPoint(*gate)
    encoder.addTechVia(tech.findVia("Via1_YY"))
    encoder.addPoint(gate[0], top)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(driver[0], top)
    encoder.newPath(tech.findLayer("Metal1"), "ROUTED")
    encoder.addPoint(*driver)
    encoder.addTechVia(tech.findVia("Via1_YY"))
    encoder.addPoint(driver[0], driver[1] + 840)
    encoder.addTechVia(tech.findVia("Via2_YX"))
    encoder.addPoint(driver[0], top)


def main():
    tech_lef, cell_lef, target = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    odb.read_lef(database, cell_lef)
    tech = database.getTech()
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "swaps")
    block.setDefUnits(tech.getDbUnitsPerMicron())
    site = database.findMaster("sg13g2_inv_1").getSite()
    width, height = site.getWidth(), site.getHeight()
    rows = sorted({row for row, *_ in CELLS})
    sites = 140
    die_top = 2400 + rows[-1] * ROW_PITCH + height + ANTENNA_METAL2 + 4800
    block.setDieArea(odb.Rect(0, 0, 2 * 2400 + sites * width, die_top))
    for row in rows:
        odb.dbRow.create(block, f"ROW_{row}", site, 2400, 2400 + row * ROW_PITCH, "R0", "HORIZONTAL",
                         sites, width)

    # Cells
    placed = {}
    for row, name, master_name, index in CELLS:
        inst = odb.dbInst.create(block, database.findMaster(master_name), name)
        inst.setOrient("R0")
        inst.setOrigin(2400 + index * width, 2400 + row * ROW_PITCH)
        inst.setPlacementStatus("PLACED")
        placed[name] = inst

    # Supplies
    for net_name, kind, pin, offset in (("VDD", "POWER", "VDD", height), ("VSS", "GROUND", "VSS", 0)):
        net = odb.dbNet.create(block, net_name)
        net.setSigType(kind)
        net.setSpecial()
        for inst in placed.values():
            inst.findITerm(pin).connect(net)
        swire = odb.dbSWire.create(net, "ROUTED")
        for row in rows:
            y = 2400 + row * ROW_PITCH + offset
            odb.dbSBox.create(swire, tech.findLayer("Metal1"), 2400, y - 220, 2400 + sites * width, y + 220,
                              "FOLLOWPIN")

    # Signal nets
    def point(cell, offset):
        x, y = placed[cell].getOrigin()
        return x + offset[0], y + offset[1]

    for name, (driver, out), (load, into), driver_at, load_at, track in NETS:
        net = odb.dbNet.create(block, name)
        placed[driver].findITerm(out).connect(net)
        placed[load].findITerm(into).connect(net)
        start, end = point(driver, driver_at), point(load, load_at)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        via_stack(encoder, tech, start, end, placed[driver].getOrigin()[1] + track)
        encoder.end()

    net = odb.dbNet.create(block, "ant_net")
    placed["ant_drv"].findITerm("Y").connect(net)
    placed["ant_gate"].findITerm("A").connect(net)
    gate = point("ant_gate", (465, 1685))
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    antenna_wire(encoder, tech, gate, point("ant_drv", (970, 1685)), gate[1] + ANTENNA_METAL2)
    encoder.end()

    odb.write_db(database, target)


main()
