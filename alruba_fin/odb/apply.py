"""Applies a change list to a fresh copy of the database it was made on.

usage: openroad -python apply.py CHANGES DATABASE FOLDER [--summary FILE] [--no-def]

Every record is checked against the database before anything changes. On a
fault the script prints one line and exits with status 2, writing nothing.
Otherwise FOLDER gets 6_final.odb and 6_final.def.
"""

import json
import pathlib
import re
import sys
import time

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from alruba_fin import changes  # noqa: E402
from alruba_fin.odb import database as dbio  # noqa: E402
from alruba_fin.odb import layout  # noqa: E402

MIRROR_Y = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
LOCKED_WIRE_TYPES = ("FIXED", "COVER")
PINNED_STATUSES = ("FIXED", "LOCKED", "FIRM", "COVER")
SUPPLY_TYPES = ("POWER", "GROUND")
DRIVE_SUFFIX = re.compile(r"(.+)_([0-9]+)")


class Plan:
    """Checks records in file order against the database and the records before them."""

    def __init__(self, block, decoded):
        self.block = block
        self.decoded = decoded
        self.tech = block.getTech()
        self.database = block.getDataBase()
        self.writer = dbio.WireWriter(block)
        self.wires = {}
        self.new_vias = {}
        self.removed = set()
        self.added = {}
        self.added_cells = {}
        self.cell_edits = []
        self.swapped = set()
        self.fills = []
        self.gds_fills = 0

    def net(self, name):
        net = self.block.findNet(name)
        if net is None:
            raise dbio.InputError(f"net {name} is not in the database")
        return net

    def editable_net(self, name):
        net = self.net(name)
        if net.isSpecial():
            raise dbio.InputError(f"net {name} is a special net")
        if net.isDoNotTouch():
            raise dbio.InputError(f"net {name} is dont-touch")
        if net.getWireType() in LOCKED_WIRE_TYPES:
            raise dbio.InputError(f"net {name} has wire type {net.getWireType()}")
        return net

    def operations(self, net):
        name = net.getName()
        if name not in self.wires:
            self.wires[name] = list(self.decoded[name])
        return self.wires[name]

    def via_layers(self, name, block_via):
        if block_via:
            if name in self.new_vias:
                definition = self.new_vias[name]
                return definition["bottom"], definition["top"], definition["shapes"]
            via = self.block.findVia(name)
        else:
            via = self.tech.findVia(name)
        if via is None:
            raise dbio.InputError(f"via {name} is not defined")
        return (via.getBottomLayer().getName(), via.getTopLayer().getName(),
                [[box.getTechLayer().getName(), *dbio.box_rect(box)] for box in via.getBoxes()])

    def layer(self, name, kind):
        layer = self.tech.findLayer(name)
        if layer is None or layer.getType() != kind:
            raise dbio.InputError(f"{name} is not a {kind.lower()} layer")
        return layer

    # Records
    def via(self, record):
        net = self.editable_net(record["net"])
        operations = self.operations(net)
        x, y = record["at"]
        matches = [index for index, name, via_x, via_y in layout.via_positions(operations)
                   if name == record["old"] and (via_x, via_y) == (x, y)]
        if not matches:
            raise dbio.InputError(f"net {net.getName()} has no via {record['old']} at {x} {y}")
        index = matches[0]
        if layout.path_wire_type(operations, index) in LOCKED_WIRE_TYPES:
            raise dbio.InputError(f"via {record['old']} of net {net.getName()} at {x} {y} "
                                  f"lies on fixed wiring")
        bottom, top, old_shapes = self.via_layers(record["old"],
                                                  operations[index][0] == "VIA")

        new = record["new"]
        self.layer(new["cut_layer"], "CUT")
        self.layer(new["bottom"], "ROUTING")
        self.layer(new["top"], "ROUTING")
        if (new["bottom"], new["top"]) != (bottom, top):
            raise dbio.InputError(f"via {new['name']} joins {new['bottom']} and {new['top']}, "
                                  f"the old via {bottom} and {top}")
        for shape in new["shapes"]:
            if shape[0] not in (new["bottom"], new["cut_layer"], new["top"]):
                raise dbio.InputError(f"via {new['name']} has a shape on {shape[0]}")
        new_cuts = [shape for shape in new["shapes"] if shape[0] == new["cut_layer"]]
        for shape in old_shapes:
            if shape[0] == new["cut_layer"] and shape not in new_cuts:
                raise dbio.InputError(f"via {new['name']} drops the old cut {shape}")
        shapes = sorted(list(shape) for shape in new["shapes"])
        if new["name"] in self.new_vias:
            if self.new_vias[new["name"]]["shapes"] != shapes:
                raise dbio.InputError(f"via {new['name']} is given two different shape sets")
        elif self.block.findVia(new["name"]) is not None:
            _, _, existing = self.via_layers(new["name"], True)
            if sorted(existing) != shapes:
                raise dbio.InputError(f"block via {new['name']} exists with other shapes")
        else:
            self.new_vias[new["name"]] = {"bottom": new["bottom"], "top": new["top"],
                                          "cut_layer": new["cut_layer"], "shapes": shapes}
        operations[index] = ["VIA", new["name"]]

    def wiring(self, record):
        net = self.editable_net(record["net"])
        wire = [list(operation) for operation in record["wire"]]
        for operation in wire:
            kind = operation[0]
            if kind == "VIA" and operation[1] in self.new_vias:
                continue
            if kind == "ITERM" and operation[1] in self.added:
                master = self.added[operation[1]]
                if master.findMTerm(operation[2]) is None:
                    raise dbio.InputError(f"{operation[1]} has no pin {operation[2]}")
                continue
            if kind == "ITERM" and operation[1] in self.removed:
                raise dbio.InputError(f"wire of {net.getName()} names removed cell "
                                      f"{operation[1]}")
            self.writer.check([operation])
        self.wires[net.getName()] = wire

    def diode(self, record):
        name = record["inst"]
        if self.block.findInst(name) is not None or name in self.added:
            raise dbio.InputError(f"cell {name} already exists")
        master = self.database.findMaster(record["master"])
        if master is None:
            raise dbio.InputError(f"master {record['master']} is not in the libraries")
        if master.isFiller():
            raise dbio.InputError(f"diode master {record['master']} is a filler")
        mterm = master.findMTerm(record["pin"])
        if mterm is None or mterm.getSigType() not in ("SIGNAL", "ANALOG"):
            raise dbio.InputError(f"{record['master']} has no signal pin {record['pin']}")
        net = self.net(record["net"])
        if net.isSpecial():
            raise dbio.InputError(f"net {record['net']} is a special net")

        replaced = self.replaced_fillers(f"diode {name}", record["replaces"])
        cells = [(name, master, record["origin"], record["orient"])]
        cells += self.new_fillers(f"diode {name}", record)
        boxes = self.tile(f"diode {name}", cells, replaced,
                          f"the fillers that diode {name} replaces")
        self.take_sites(replaced, cells, boxes)
        self.cell_edits.append(("diode", record, [item[0] for item in replaced], cells))

    def swap(self, record):
        name = record["inst"]
        inst = self.block.findInst(name)
        if inst is None or name in self.removed:
            raise dbio.InputError(f"cell {name} is not in the database")
        if name in self.swapped:
            raise dbio.InputError(f"cell {name} is swapped a second time in one list")
        if inst.isDoNotTouch():
            raise dbio.InputError(f"cell {name} is dont-touch")
        status = inst.getPlacementStatus()
        if status in PINNED_STATUSES:
            raise dbio.InputError(f"cell {name} is {status}")
        old_master = inst.getMaster()
        if old_master.getName() != record["old_master"]:
            raise dbio.InputError(f"cell {name} is a {old_master.getName()}, not a "
                                  f"{record['old_master']}")
        origin = list(inst.getOrigin())
        if origin != record["old_origin"]:
            raise dbio.InputError(f"cell {name} is at {origin}, not at {record['old_origin']}")
        if inst.getOrient() != record["orient"]:
            raise dbio.InputError(f"cell {name} has orientation {inst.getOrient()}, not "
                                  f"{record['orient']}")

        master = self.database.findMaster(record["master"])
        if master is None:
            raise dbio.InputError(f"master {record['master']} is not in the libraries")
        if master.isFiller():
            raise dbio.InputError(f"master {record['master']} is a filler")
        family = drive_family(old_master.getName())
        if family is None or drive_family(master.getName()) != family:
            raise dbio.InputError(f"{master.getName()} is not another drive of "
                                  f"{old_master.getName()}")
        old_terminals = signal_terminals(old_master)
        new_terminals = signal_terminals(master)
        if new_terminals != old_terminals:
            raise dbio.InputError(f"{master.getName()} has signal pins "
                                  f"{pin_list(new_terminals)}, {old_master.getName()} has "
                                  f"{pin_list(old_terminals)}")
        if not record["replaces"] and master.getWidth() > old_master.getWidth():
            raise dbio.InputError(f"swap {name} replaces no filler, which a wider master needs")

        replaced = self.replaced_fillers(f"swap {name}", record["replaces"])
        cells = [(name, master, record["origin"], record["orient"])]
        cells += self.new_fillers(f"swap {name}", record)
        own = (name, dbio.box_rect(inst.getBBox()), inst.getOrient())
        boxes = self.tile(f"swap {name}", cells, [own] + replaced,
                          f"the sites of {name} and the fillers it replaces")
        self.take_sites(replaced, cells[1:], boxes[1:])
        self.swapped.add(name)
        self.cell_edits.append(("swap", record, [item[0] for item in replaced], cells))

    # Cells of diode and swap records
    def replaced_fillers(self, owner, names):
        """Name, box and orientation of each filler; it may be one an earlier record left behind."""
        replaced = []
        for filler_name in names:
            if filler_name in self.removed:
                raise dbio.InputError(f"filler {filler_name} is not in the database")
            if filler_name in self.added_cells:
                filler_master, box, orient = self.added_cells[filler_name]
                if not filler_master.isFiller():
                    raise dbio.InputError(f"{owner} replaces {filler_name}, which is a "
                                          f"{filler_master.getName()} and not a filler")
                replaced.append((filler_name, box, orient))
                continue
            inst = self.block.findInst(filler_name)
            if inst is None:
                raise dbio.InputError(f"filler {filler_name} is not in the database")
            if not inst.getMaster().isFiller():
                raise dbio.InputError(f"{owner} replaces {filler_name}, which is a "
                                      f"{inst.getMaster().getName()} and not a filler")
            if inst.getPlacementStatus() in PINNED_STATUSES:
                raise dbio.InputError(f"filler {filler_name} is {inst.getPlacementStatus()}")
            replaced.append((filler_name, dbio.box_rect(inst.getBBox()), inst.getOrient()))
        return replaced

    def new_fillers(self, owner, record):
        cells = []
        for filler in record["fillers"]:
            filler_master = self.database.findMaster(filler["master"])
            if filler_master is None or not filler_master.isFiller():
                raise dbio.InputError(f"filler master {filler['master']} is not a filler")
            if (self.block.findInst(filler["inst"]) is not None
                    and filler["inst"] not in record["replaces"]) or (
                    filler["inst"] in self.added and filler["inst"] not in record["replaces"]):
                raise dbio.InputError(f"cell {filler['inst']} already exists")
            cells.append((filler["inst"], filler_master, filler["origin"], filler["orient"]))
        names = [record["inst"]] + [filler["inst"] for filler in record["fillers"]]
        if len(set(names)) != len(names):
            raise dbio.InputError(f"{owner} adds two cells of one name")
        return cells

    def tile(self, owner, cells, freed, region):
        """Boxes of the new cells, which must cover the freed sites exactly once."""
        orients = {orient for _, _, orient in freed}
        free = [box for _, box, _ in freed]
        boxes = []
        for cell_name, cell_master, origin, orient in cells:
            if orient not in orients and orient not in {MIRROR_Y.get(item) for item in orients}:
                raise dbio.InputError(f"{cell_name} has orientation {orient}, its row {orients}")
            box = layout.transform_rect(orient, origin,
                                        [0, 0, cell_master.getWidth(), cell_master.getHeight()])
            covered = sum(overlap_area(box, item) for item in free)
            if covered != area(box):
                raise dbio.InputError(f"{cell_name} at {origin} lies outside {region}")
            for other in boxes:
                if overlap_area(box, other):
                    raise dbio.InputError(f"{cell_name} overlaps another new cell of {owner}")
            boxes.append(box)
        if sum(map(area, boxes)) != sum(map(area, free)):
            raise dbio.InputError(f"the cells of {owner} leave part of {region} empty")
        return boxes

    def take_sites(self, replaced, cells, boxes):
        for filler_name, _, _ in replaced:
            self.removed.add(filler_name)
            self.added_cells.pop(filler_name, None)
        for (cell_name, cell_master, _, orient), box in zip(cells, boxes):
            self.added[cell_name] = cell_master
            self.removed.discard(cell_name)
            self.added_cells[cell_name] = (cell_master, box, orient)

    def fill(self, record):
        layer = self.layer(record["layer"], "ROUTING")
        self.fills.append((layer, record["rects"]))

    # Applying
    def apply(self):
        for name, definition in sorted(self.new_vias.items()):
            via = odb.dbVia.create(self.block, name)
            for layer, x1, y1, x2, y2 in definition["shapes"]:
                odb.dbBox.create(via, self.tech.findLayer(layer), x1, y1, x2, y2)

        # Diodes and swaps go in list order, because a later record may replace
        # a filler that an earlier one created
        unconnected_supplies = False
        for kind, record, replaced_names, cells in self.cell_edits:
            replaced = [self.block.findInst(filler_name) for filler_name in replaced_names]
            supplies = {}
            for inst in replaced:
                for iterm in inst.getITerms():
                    if iterm.getNet() is not None:
                        supplies[iterm.getMTerm().getName()] = iterm.getNet()
            for inst in replaced:
                odb.dbInst.destroy(inst)

            if kind == "swap":
                swapped = self.block.findInst(record["inst"])
                if not swapped.swapMaster(self.database.findMaster(record["master"])):
                    raise dbio.InputError(f"OpenDB refused to swap {record['inst']} to "
                                          f"{record['master']}")
                swapped.setOrigin(*record["origin"])
                swapped.setPlacementStatus("PLACED")
                cells = cells[1:]
                # A narrower cell's freed sites take its own supplies
                for iterm in swapped.getITerms():
                    if iterm.getSigType() in SUPPLY_TYPES and iterm.getNet() is not None:
                        supplies.setdefault(iterm.getMTerm().getName(), iterm.getNet())

            for cell_name, master, origin, orient in cells:
                inst = odb.dbInst.create(self.block, master, cell_name)
                inst.setOrient(orient)
                inst.setOrigin(origin[0], origin[1])
                inst.setPlacementStatus("PLACED")
                for iterm in inst.getITerms():
                    supply = supplies.get(iterm.getMTerm().getName())
                    if supply is not None:
                        iterm.connect(supply)
                    elif iterm.getSigType() in SUPPLY_TYPES:
                        unconnected_supplies = True
            if kind == "diode":
                diode = self.block.findInst(record["inst"])
                diode.findITerm(record["pin"]).connect(self.net(record["net"]))

        # Supply pins that no replaced filler showed a net for follow the
        # block's own global connection rules
        if unconnected_supplies:
            self.block.globalConnect()

        for name, operations in sorted(self.wires.items()):
            self.writer.write(self.net(name), operations)

        for layer, rects in self.fills:
            for x1, y1, x2, y2 in rects:
                odb.dbFill.create(self.block, False, 0, layer, x1, y1, x2, y2)


def drive_family(master_name):
    """sg13g2_nand2 for sg13g2_nand2_1 and sg13g2_nand2_2, None for a name with no drive."""
    match = DRIVE_SUFFIX.fullmatch(master_name)
    return match.group(1) if match else None


def signal_terminals(master):
    return {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
            if mterm.getSigType() not in SUPPLY_TYPES}


def pin_list(terminals):
    return ", ".join(f"{name} {direction}" for name, direction in sorted(terminals.items()))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def main(argv):
    write_def = "--no-def" not in argv
    argv = [item for item in argv if item != "--no-def"]
    summary_path = None
    if "--summary" in argv:
        position = argv.index("--summary")
        summary_path = argv[position + 1]
        argv = argv[:position] + argv[position + 2:]
    if len(argv) != 3:
        raise SystemExit(__doc__)
    changes_path, database_path, folder = argv
    started = time.monotonic()
    try:
        head, records = changes.read_changes(changes_path)
    except changes.ChangeError as error:
        dbio.fail(str(error))
    try:
        database, block = dbio.open_database(database_path)
    except dbio.InputError as error:
        dbio.fail(str(error))

    name = pathlib.Path(changes_path).name
    if head["block"] != block.getName():
        dbio.fail(f"{name}: made on block {head['block']}, the database holds "
                  f"{block.getName()}")
    if head["dbu_per_micron"] != block.getDbUnitsPerMicron():
        dbio.fail(f"{name}: {head['dbu_per_micron']} units per micron, the database has "
                  f"{block.getDbUnitsPerMicron()}")
    nets = dbio.net_wires(block)
    fingerprint = dbio.block_fingerprint(block, nets)
    if head["fingerprint"] != fingerprint:
        dbio.fail(f"{name}: made on a database with fingerprint {head['fingerprint']}, "
                  f"{pathlib.Path(database_path).name} has {fingerprint}")

    plan = Plan(block, {name: operations for name, _, operations in nets})
    for number, record in enumerate(records, start=2):
        try:
            if record["record"] == "gds_fill":
                plan.gds_fills += 1
            else:
                getattr(plan, record["record"])(record)
        except dbio.InputError as error:
            dbio.fail(f"{name}:{number}: {record['record']} record does not apply: {error}")

    try:
        plan.apply()
    except dbio.InputError as error:
        dbio.fail(f"{name}: {error}")

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, str(folder / "6_final.odb"))
    if write_def:
        odb.write_def(block, str(folder / "6_final.def"))
    # Only the rewritten wires differ from the ones read at the start
    nets = [(name, kind, plan.wires.get(name, operations)) for name, kind, operations in nets]
    summary = {"block": block.getName(), "input_fingerprint": fingerprint,
               "output_fingerprint": dbio.block_fingerprint(block, nets),
               "cuts": dbio.cut_counts(block, nets),
               "records": changes.count_by_kind(records),
               "new_vias": len(plan.new_vias), "seconds": round(time.monotonic() - started, 1)}
    if summary_path:
        with open(summary_path, "w") as handle:
            json.dump(summary, handle, sort_keys=True, indent=1)
            handle.write("\n")
    print(f"replayed {len(records)} records on {block.getName()} in {summary['seconds']} s")


if __name__ == "__main__":
    main(sys.argv[1:])
