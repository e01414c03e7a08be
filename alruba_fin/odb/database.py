"""OpenDB access shared by the exporter and replay (runs under openroad -python)."""

import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from alruba_fin.odb import layout  # noqa: E402

INPUT_ERROR = 2


class InputError(Exception):
    pass


def fail(message):
    """Report bad input on one line and stop with the input-error status."""
    print(f"INPUT ERROR: {message}", flush=True)
    sys.exit(INPUT_ERROR)


def open_database(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path}: database not found")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, str(path))
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise InputError(f"{path}: not a database with a block")
    return database, database.getChip().getBlock()


def box_rect(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def layer_boxes(boxes, tech):
    """Layer shapes of master or pin geometry, vias expanded into their layers."""
    shapes = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None:
            shapes.append([layer.getName(), *box_rect(box)])
            continue
        via = box.getTechVia() or box.getBlockVia()
        if via is None:
            continue
        x, y = box.getViaXY()
        for part in via.getBoxes():
            shapes.append([part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(),
                           x + part.xMax(), y + part.yMax()])
    return shapes


def via_definition(via, kind):
    shapes = sorted([part.getTechLayer().getName(), *box_rect(part)] for part in via.getBoxes())
    bottom = via.getBottomLayer().getName()
    top = via.getTopLayer().getName()
    cut_layers = sorted({shape[0] for shape in shapes if shape[0] not in (bottom, top)})
    cut_layer = cut_layers[0] if cut_layers else ""
    return {"kind": kind, "cut_layer": cut_layer, "bottom": bottom, "top": top,
            "cuts": sum(1 for shape in shapes if shape[0] == cut_layer), "shapes": shapes}


# Wire operations
def decode_wire(wire):
    operations = []
    if wire is None:
        return operations
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next
    Decoder = odb.dbWireDecoder
    end = Decoder.END_DECODE
    while True:
        opcode = step()
        if opcode == end:
            break
        if opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            operations.append(["POINT", x, y])
        elif opcode == Decoder.TECH_VIA:
            operations.append(["TECH_VIA", decoder.getTechVia().getName()])
        elif opcode == Decoder.PATH:
            operations.append(["PATH", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            operations.append(["POINT_EXT", x, y, ext])
        elif opcode == Decoder.VIA:
            operations.append(["VIA", decoder.getVia().getName()])
        elif opcode == Decoder.RECT:
            # getRect has no Python binding, so the patch comes from the raw data
            index = decoder.getJunctionId()
            operations.append(["RECT", *(wire.getData(index + offset) for offset in range(4))])
        elif opcode == Decoder.JUNCTION:
            operations.append(["JUNCTION", decoder.getJunctionValue(),
                               decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == Decoder.SHORT:
            operations.append(["SHORT", decoder.getJunctionValue(),
                               decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == Decoder.VWIRE:
            operations.append(["VWIRE", decoder.getJunctionValue(),
                               decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == Decoder.RULE:
            operations.append(["RULE", decoder.getRule().getNonDefaultRule().getName()])
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            operations.append(["ITERM", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == Decoder.BTERM:
            operations.append(["BTERM", decoder.getBTerm().getName()])
        else:
            raise InputError(f"wire of net {wire.getNet().getName()}: unknown operation {opcode}")
    return operations


class WireWriter:
    """Encodes wire operations into a net's wire, replacing the old one."""

    def __init__(self, block):
        self.block = block
        self.tech = block.getTech()

    def layer(self, name):
        layer = self.tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            raise InputError(f"unknown routing layer {name}")
        return layer

    def rule(self, name, layer):
        rule = self.block.findNonDefaultRule(name) or self.tech.findNonDefaultRule(name)
        if rule is None or rule.getLayerRule(layer) is None:
            raise InputError(f"unknown non-default rule {name} on {layer.getName()}")
        return rule.getLayerRule(layer)

    def iterm(self, inst_name, pin):
        # Cell names may hold the hierarchy divider, so the pin is found on its cell
        inst = self.block.findInst(inst_name)
        return inst.findITerm(pin) if inst is not None else None

    def check(self, operations):
        """Raises InputError when the operations cannot be encoded."""
        for operation in operations:
            kind = operation[0]
            if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                self.layer(operation[1] if kind == "PATH" else operation[2])
                if operation[-1] not in layout.WIRE_TYPES:
                    raise InputError(f"unknown wire type {operation[-1]}")
            elif kind == "VIA" and self.block.findVia(operation[1]) is None:
                raise InputError(f"unknown block via {operation[1]}")
            elif kind == "TECH_VIA" and self.tech.findVia(operation[1]) is None:
                raise InputError(f"unknown tech via {operation[1]}")
            elif kind == "ITERM" and self.iterm(operation[1], operation[2]) is None:
                raise InputError(f"unknown pin {operation[1]}/{operation[2]}")
            elif kind == "BTERM" and self.block.findBTerm(operation[1]) is None:
                raise InputError(f"unknown block pin {operation[1]}")
            elif kind not in ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA",
                              "TECH_VIA", "RECT", "ITERM", "BTERM", "RULE"):
                raise InputError(f"unknown wire operation {kind}")

    def write(self, net, operations):
        old = net.getWire()
        if old is not None:
            odb.dbWire.destroy(old)
        if not operations:
            return
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        index = 0
        count = len(operations)
        while index < count:
            operation = operations[index]
            kind = operation[0]
            index += 1
            rule = None
            if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                layer = self.layer(operation[1] if kind == "PATH" else operation[2])
                wire_type = operation[-1]
                if index < count and operations[index][0] == "RULE":
                    rule = self.rule(operations[index][1], layer)
                    index += 1
            if kind == "PATH":
                if rule is None:
                    encoder.newPath(layer, wire_type)
                else:
                    encoder.newPath(layer, wire_type, rule)
            elif kind == "JUNCTION":
                # The decoder shows the junction's own point right after it, and
                # the encoder writes that point itself.
                start = operations[index] if index < count else None
                if start is None or start[0] not in ("POINT", "POINT_EXT"):
                    raise InputError(f"net {net.getName()}: junction without its point")
                index += 1
                junction = operation[1]
                if start[0] == "POINT_EXT":
                    if rule is None:
                        encoder.newPathExt(junction, start[3], wire_type)
                    else:
                        encoder.newPathExt(junction, start[3], wire_type, rule)
                elif rule is None:
                    encoder.newPath(junction, wire_type)
                else:
                    encoder.newPath(junction, wire_type, rule)
            elif kind == "SHORT":
                if rule is None:
                    encoder.newPathShort(operation[1], layer, wire_type)
                else:
                    encoder.newPathShort(operation[1], layer, wire_type, rule)
            elif kind == "VWIRE":
                if rule is None:
                    encoder.newPathVirtualWire(operation[1], layer, wire_type)
                else:
                    encoder.newPathVirtualWire(operation[1], layer, wire_type, rule)
            elif kind == "POINT":
                encoder.addPoint(operation[1], operation[2])
            elif kind == "POINT_EXT":
                encoder.addPoint(operation[1], operation[2], operation[3])
            elif kind == "TECH_VIA":
                encoder.addTechVia(self.tech.findVia(operation[1]))
            elif kind == "VIA":
                encoder.addVia(self.block.findVia(operation[1]))
            elif kind == "RECT":
                encoder.addRect(*operation[1:5])
            elif kind == "ITERM":
                encoder.addITerm(self.iterm(operation[1], operation[2]))
            elif kind == "BTERM":
                encoder.addBTerm(self.block.findBTerm(operation[1]))
            elif kind == "RULE":
                raise InputError(f"net {net.getName()}: rule operation outside a path start")
        encoder.end()

        # Junction numbers only survive when the encoder rebuilds the same
        # stream, so read the wire back and compare.
        written = decode_wire(net.getWire())
        if written != [list(operation) for operation in operations]:
            for position, (want, got) in enumerate(zip(operations, written)):
                if list(want) != got:
                    raise InputError(f"net {net.getName()}: wire operation {position} reads back "
                                     f"as {got}, not {list(want)}")
            raise InputError(f"net {net.getName()}: wire reads back with {len(written)} "
                             f"operations, not {len(operations)}")


# Block contents
def inst_key(inst):
    origin = inst.getOrigin()
    return (inst.getName(), inst.getMaster().getName(), [origin[0], origin[1]],
            inst.getOrient(), inst.getPlacementStatus())


def net_wires(block):
    """Name, type and wire operations of every net, in name order."""
    nets = []
    for net in block.getNets():
        nets.append((net.getName(), net.getSigType(), decode_wire(net.getWire())))
    nets.sort(key=lambda item: item[0])
    return nets


def fill_shapes(block):
    return sorted([fill.getTechLayer().getName(), *fill_rect(fill)] for fill in block.getFills())


def fill_rect(fill):
    rect = fill.getRect()
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def die_rect(block):
    die = block.getDieArea()
    return [die.xMin(), die.yMin(), die.xMax(), die.yMax()]


def block_fingerprint(block, nets=None):
    if nets is None:
        nets = net_wires(block)
    insts = [inst_key(inst) for inst in block.getInsts()]
    return layout.fingerprint(block.getName(), die_rect(block), insts, nets, fill_shapes(block))


def cut_counts(block, nets=None):
    """Cut shapes of every wire and special via, by cut layer."""
    tech = block.getTech()
    cuts = {}
    definitions = {}

    def via_cuts(via):
        name = via.getName()
        if name not in definitions:
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            found = {}
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in (bottom, top):
                    found[layer] = found.get(layer, 0) + 1
            definitions[name] = found
        return definitions[name]

    if nets is None:
        nets = net_wires(block)
    for _, _, operations in nets:
        for operation in operations:
            if operation[0] == "TECH_VIA":
                via = tech.findVia(operation[1])
            elif operation[0] == "VIA":
                via = block.findVia(operation[1])
            else:
                continue
            for layer, count in via_cuts(via).items():
                cuts[layer] = cuts.get(layer, 0) + count
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for layer, count in via_cuts(box.getBlockVia() or box.getTechVia()).items():
                        cuts[layer] = cuts.get(layer, 0) + count
    return cuts
