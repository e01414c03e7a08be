"""Writes the snapshot of a routed database.

usage: openroad -python export.py DATABASE FOLDER [--no-check | --check-nets NAMES.json]

The database is checked for unplaced cells and for unrouted or open signal
nets, all of them or only the nets that NAMES.json lists.
"""

import json
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from alruba_fin.odb import database as dbio  # noqa: E402
from alruba_fin.odb import layout  # noqa: E402

SNAPSHOT_FORMAT = "alruba-fin-snapshot"
SNAPSHOT_VERSION = 1
EDITABLE_TYPES = ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG")


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, sort_keys=True, indent=1)
        handle.write("\n")


def write_lines(path, records, key=None):
    lines = [(key(record) if key else None, json.dumps(record, sort_keys=True,
                                                       separators=(",", ":")))
             for record in records]
    lines.sort()
    with open(path, "w") as handle:
        for _, line in lines:
            handle.write(line + "\n")


def direction_letter(layer):
    return {"HORIZONTAL": "H", "VERTICAL": "V"}.get(layer.getDirection())


def tech_layers(tech):
    layers = []
    for layer in tech.getLayers():
        kind = layer.getType()
        routing = kind == "ROUTING"
        layers.append({"name": layer.getName(), "type": kind,
                       "routing_level": layer.getRoutingLevel(),
                       "direction": direction_letter(layer) if routing else None,
                       "pitch": layer.getPitch() if routing else None,
                       "width": layer.getWidth() or None})
    return layers


def cut_neighbours(tech):
    neighbours = {}
    for layer in tech.getLayers():
        if layer.getType() != "CUT":
            continue
        below, above = layer.getLowerLayer(), layer.getUpperLayer()
        neighbours[layer.getName()] = tuple(item.getName() for item in (below, above) if item)
    return neighbours


def non_default_rules(block, tech):
    rules = {}
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    for rule in list(tech.getNonDefaultRules()) + list(block.getNonDefaultRules()):
        widths = {}
        for layer in routing:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                widths[layer.getName()] = layer_rule.getWidth()
        rules[rule.getName()] = widths
    return rules


def master_record(master, tech, site_width):
    pins = {}
    for mterm in master.getMTerms():
        shapes = []
        for mpin in mterm.getMPins():
            shapes += dbio.layer_boxes(mpin.getGeometry(), tech)
        gate = {}
        if mterm.hasDefaultAntennaModel():
            for area, layer in mterm.getDefaultAntennaModel().getGateArea():
                key = layer.getName() if layer else "*"
                gate[key] = gate.get(key, 0.0) + area
        diff = {}
        for area, layer in mterm.getDiffArea():
            key = layer.getName() if layer else "*"
            diff[key] = diff.get(key, 0.0) + area
        pins[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(),
                                 "shapes": sorted(shapes), "gate_area_um2": gate,
                                 "diff_area_um2": diff}
    origin = master.getOrigin()
    return {"class": master.getType().replace("_", " "), "width": master.getWidth(),
            "height": master.getHeight(), "filler": bool(master.isFiller()),
            "sites": master.getWidth() // site_width if site_width else 0,
            "origin": [origin[0], origin[1]], "pins": pins,
            "obstructions": sorted(dbio.layer_boxes(master.getObstructions(), tech))}


def main(argv):
    check_nets = None
    if "--check-nets" in argv:
        position = argv.index("--check-nets")
        with open(argv[position + 1]) as handle:
            check_nets = set(json.load(handle))
        argv = argv[:position] + argv[position + 2:]
    arguments = [item for item in argv if not item.startswith("--")]
    check = "--no-check" not in argv
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    source, folder = arguments
    started = time.monotonic()
    try:
        database, block = dbio.open_database(source)
    except dbio.InputError as error:
        dbio.fail(str(error))
    name = pathlib.Path(source).name
    tech = database.getTech()
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Technology and rows
    rows = sorted(block.getRows(), key=lambda row: row.getName())
    site = rows[0].getSite() if rows else None
    site_width = site.getWidth() if site else 0
    layers = tech_layers(tech)
    widths = {layer["name"]: layer["width"] for layer in layers if layer["type"] == "ROUTING"}
    rules = non_default_rules(block, tech)

    # Masters, placed or not, so that diodes and fillers can be chosen
    masters = {}
    master_shapes = {}
    for library in database.getLibs():
        for master in library.getMasters():
            record = master_record(master, tech, site_width)
            masters[master.getName()] = record
            master_shapes[master.getName()] = (
                {pin: data["shapes"] for pin, data in record["pins"].items()},
                record["obstructions"])

    # Instances, with master shapes turned once for each orientation
    turned = {}

    def oriented(master_name, orient):
        key = (master_name, orient)
        if key not in turned:
            pins, obstructions = master_shapes[master_name]
            turned[key] = ({pin: layout.transform_shapes(orient, (0, 0), shapes)
                            for pin, shapes in pins.items()},
                           layout.transform_shapes(orient, (0, 0), obstructions))
        return turned[key]

    insts = []
    inst_keys = []
    pin_shapes = {}
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        status = inst.getPlacementStatus()
        if status in ("NONE", "UNPLACED"):
            unplaced.append(inst.getName())
        key = dbio.inst_key(inst)
        inst_keys.append(key)
        origin, orient = key[2], key[3]
        pins, obstructions = oriented(master.getName(), orient)
        x, y = origin
        placed_pins = {pin: [[layer, x + x1, y + y1, x + x2, y + y2]
                             for layer, x1, y1, x2, y2 in shapes]
                       for pin, shapes in pins.items()}
        box = inst.getBBox()
        bbox = dbio.box_rect(box)
        if status not in ("NONE", "UNPLACED"):
            outline = layout.transform_rect(orient, origin, [0, 0, master.getWidth(),
                                                             master.getHeight()])
            if outline != bbox:
                raise SystemExit(f"{inst.getName()}: outline {outline} differs from "
                                 f"the database's {bbox}")
        for pin, shapes in placed_pins.items():
            pin_shapes[(inst.getName(), pin)] = shapes
        insts.append({"name": inst.getName(), "master": master.getName(), "origin": origin,
                      "orient": orient, "status": status, "bbox": bbox,
                      "dont_touch": bool(inst.isDoNotTouch()), "pins": placed_pins,
                      "obstructions": [[layer, x + x1, y + y1, x + x2, y + y2]
                                       for layer, x1, y1, x2, y2 in obstructions]})
    if check and unplaced:
        dbio.fail(f"{name}: {len(unplaced)} cells are not placed, first {sorted(unplaced)[0]}")

    # Block pins
    bterms = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            shapes += dbio.layer_boxes(bpin.getBoxes(), tech)
        net = bterm.getNet()
        bterms.append({"name": bterm.getName(), "net": net.getName() if net else None,
                       "direction": bterm.getIoType(), "shapes": sorted(shapes)})
        pin_shapes[("PIN", bterm.getName())] = shapes

    # Via definitions: every tech via, and the block vias that wires use
    vias = {via.getName(): dbio.via_definition(via, "tech") for via in tech.getVias()}

    # Nets
    nets = []
    net_wires = []
    special = []
    faults = []
    neighbours = cut_neighbours(tech)
    special_via_shapes = {}
    geometry = layout.WireGeometry(widths, vias, rules)
    for net in block.getNets():
        operations = dbio.decode_wire(net.getWire())
        for operation in operations:
            if operation[0] == "VIA" and operation[1] not in vias:
                vias[operation[1]] = dbio.via_definition(block.findVia(operation[1]), "block")
        kind = net.getSigType()
        net_wires.append((net.getName(), kind, operations))
        terms = sorted([iterm.getInst().getName(), iterm.getMTerm().getName()]
                       for iterm in net.getITerms())
        terms += sorted(["PIN", bterm.getName()] for bterm in net.getBTerms())
        shapes, owners, wire_vias = geometry.walk_with_owners(operations)
        record = {"name": net.getName(), "type": kind, "special": bool(net.isSpecial()),
                  "dont_touch": bool(net.isDoNotTouch()), "wire_type": net.getWireType(),
                  "terms": terms, "wire": operations, "shapes": sorted(shapes),
                  "vias": wire_vias}
        nets.append(record)

        if net.isSpecial():
            special_shapes = []
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        special_shapes.append([box.getTechLayer().getName(), *dbio.box_rect(box)])
                        continue
                    via = box.getBlockVia() or box.getTechVia()
                    if via.getName() not in special_via_shapes:
                        special_via_shapes[via.getName()] = [
                            [part.getTechLayer().getName(), *dbio.box_rect(part)]
                            for part in via.getBoxes()]
                    x, y = box.getViaXY()
                    for layer, x1, y1, x2, y2 in special_via_shapes[via.getName()]:
                        special_shapes.append([layer, x + x1, y + y1, x + x2, y + y2])
            special.append({"net": net.getName(), "shapes": sorted(special_shapes)})
            continue

        # Unrouted and open signal nets
        if not check or kind not in EDITABLE_TYPES or len(terms) < 2:
            continue
        if check_nets is not None and net.getName() not in check_nets:
            continue
        if not operations:
            faults.append(f"signal net {net.getName()} is not routed")
            continue
        term_shapes = {tuple(term): pin_shapes.get(tuple(term), []) for term in terms}
        missing = layout.open_terms(shapes, term_shapes, neighbours, owners)
        if missing:
            first = "/".join(missing[0]) if missing[0][0] != "PIN" else f"pin {missing[0][1]}"
            faults.append(f"signal net {net.getName()} is open ({len(missing)} of "
                          f"{len(terms)} pins not joined, first {first})")
    if faults:
        faults.sort()
        more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
        dbio.fail(f"{name}: {faults[0]}{more}")

    # Fill, blockages
    fills = dbio.fill_shapes(block)
    blockages = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        inst = obstruction.getInstance()
        blockages.append({"kind": "routing", "layer": layer.getName() if layer else None,
                          "rect": dbio.box_rect(box), "inst": inst.getName() if inst else None})
    for blockage in block.getBlockages():
        inst = blockage.getInstance()
        blockages.append({"kind": "placement", "layer": None,
                          "rect": dbio.box_rect(blockage.getBBox()),
                          "inst": inst.getName() if inst else None,
                          "soft": bool(blockage.isSoft()),
                          "max_density": blockage.getMaxDensity()})

    # Files
    fingerprint = layout.fingerprint(block.getName(), dbio.die_rect(block), inst_keys,
                                     net_wires, fills)
    core = block.getCoreArea()
    meta = {
        "format": SNAPSHOT_FORMAT, "version": SNAPSHOT_VERSION, "block": block.getName(),
        "fingerprint": fingerprint, "dbu_per_micron": block.getDbUnitsPerMicron(),
        "die": dbio.die_rect(block), "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
        "site": {"name": site.getName(), "width": site.getWidth(), "height": site.getHeight()}
        if site else None,
        "rows": [{"name": row.getName(), "origin": list(row.getOrigin()),
                  "orientation": row.getOrient(), "site_count": row.getSiteCount(),
                  "site": row.getSite().getName(), "spacing": row.getSpacing()} for row in rows],
        "layers": layers,
        "rules": rules,
    }
    write_json(folder / "meta.json", meta)
    write_json(folder / "vias.json", vias)
    write_json(folder / "masters.json", masters)
    write_lines(folder / "insts.jsonl", insts, key=lambda record: record["name"])
    write_lines(folder / "nets.jsonl", nets, key=lambda record: record["name"])
    write_lines(folder / "special.jsonl", special, key=lambda record: record["net"])
    write_lines(folder / "bterms.jsonl", bterms, key=lambda record: record["name"])
    write_lines(folder / "fills.jsonl", fills)
    write_lines(folder / "blockages.jsonl", blockages)
    print(f"snapshot of {block.getName()}: {len(insts)} cells, {len(nets)} nets, "
          f"{sum(len(net['vias']) for net in nets)} wire vias, {len(fills)} fill shapes, "
          f"{time.monotonic() - started:.1f} s")
    print(f"fingerprint {fingerprint}")


if __name__ == "__main__":
    main(sys.argv[1:])
